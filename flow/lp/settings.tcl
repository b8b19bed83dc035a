# Layout settings of the low-power revision, read after flow/settings.tcl (see
# flow/lp/stage.tcl). Only what differs from the 850 MHz design is set here.

# Clock tree (flow/cts.tcl)
# Each macro clock pin stays behind its own clock gate. The gate's clock input comes off the
# clock and takes the tap, and the gate drives its pin through a clock buffer; the tap
# brings the pin, the gate's and the buffer's delay counted, to sram_clock_lead ahead of
# the registers' mean arrival at SS.
set macro_clock_gates 1
set sram_clock_lead 0.0
# Taps tried for each gate: the ungated tree nets with the best predicted arrival
set sram_candidates 6
