# Power grid: rails on M1 and M2, straps on M5 to M9, pins on M9

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 and M6 carry the rails' current to M7. M8 and M9 carry no signals, so they are the
# supply layers, fed at the SoC's bumps (VDD and VSS each on a 40 um pitch). Their sheet
# resistance is that of M7, so they are as dense as the deck's 2 um width limit allows:
# straps of 1.8 um every 10 um for each net, which leaves every bump over a strap of its
# own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own cut pitch between M6 and M7, and between M8 and M9, breaks the
# deck's via spacing on ASAP7.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Each SRAM takes its current from M4 pins across its whole width, so M5 straps stand
# five times denser over the macros than over the logic and join the core's M6. The M6
# straps are thin (0.38 ohm a square), and a macro between two core M7 straps would feed
# its whole current sideways along them, so M7 straps stand over every macro too.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid sram -layer M7 -width 0.544 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen
