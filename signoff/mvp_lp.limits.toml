# Eglantine-MVP low-power revision of the 850 MHz block: the specification's limits for the flat top level.
# Copy this file unchanged to signoff/mvp_lp.limits.toml in the project.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR analysis: each macro read every cycle.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 1.8
macro_mw.fakeregfile_128x64 = 1.8

# Clocks: 850 MHz core, 425 MHz divided AXI4-Lite clock, 200 MHz scan shift.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_lite"
modes = ["func"]
period_ns = 2.353
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# Port budgets in functional mode, from the mean clock arrival.
[[timing.port]]
name = ["ed_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.175]
output_ns = [0.0, 1.175]

# Every other port in every mode (lite_phase, scan ports, shift mode), and drivers and loads for all.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: 40 cycles per PU at 8 lanes, scaling inversely with the lane count.
[[goal]]
figure = "cycles_per_pu_at_8_lanes"
value = "bench_cycles_per_pu * bench_lanes / 8"
max = 40.0

# Same slot in the SoC as the frozen 850 MHz design: its outline, a die of 267.03 x 178.74 um.
[[goal]]
figure = "die_area_um2"
max = 47730

# Power on the workload at the typical corner, with the macro power above added to each macro.
[[goal]]
figure = "power_mw"
max = 52.0
