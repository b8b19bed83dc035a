# Layout settings of the 1 GHz grade, read after flow/settings.tcl (see flow/fast/stage.tcl).
# Only what differs from the 850 MHz design is set here.

# Common: the grade's constraints
set func_sdc constraints/fast/mvp_func.sdc

# Floorplan
# The ECO area is no longer reserved. Its region shrinks to a strip of eleven rows along the
# top of the collocated store, which keeps the capture and hold registers beside their
# macros at about half density.
set eco_depth 3.0
