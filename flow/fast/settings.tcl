# Layout settings of the 1 GHz grade, read after flow/settings.tcl (see flow/fast/stage.tcl).
# Only what differs from the 850 MHz design is set here.

# Common: the grade's constraints
set func_sdc constraints/fast/mvp_func.sdc

# Floorplan
# The ECO area is no longer reserved. Its region shrinks to a strip of eleven rows along the
# top of the collocated store, which keeps the capture and hold registers beside their
# macros at about half density.
set eco_depth 3.0

# Port registers stand in strips along their pins, set up after the taps and ahead of the
# power grid (flow/fast/port_registers.tcl).
set fast_before {flow/pdn.tcl {source flow/fast/port_registers.tcl}}

# Clock tree (flow/fast/cts.tcl)
# SRAM clock pins lead the registers' mean arrival at SS, chosen among the ungated tree nets
# whose drivers stand nearest.
set sram_clock_lead 15.0
set sram_candidates 8
