# CELL LISTS
# The floorplan's timing repair sets no dont-use list of its own and would take the *x1p5 and SLVT cells.
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/check_timing.tcl
