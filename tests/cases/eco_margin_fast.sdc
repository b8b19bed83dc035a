# Functional constraints with 100 ps more setup uncertainty on clk, as a 100 ps shorter
# period would give the core's register paths. The collocated read path then keeps less
# than the ECO margin.
source constraints/mvp_func.sdc
set_clock_uncertainty -setup 135 [get_clocks clk]
