# PLACEMENT
set violations [check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_placement_violations.rpt]
if {$violations > 0} {
  error "$violations placement violations"
}

source $::env(FLOW_DIR)/check_supply.tcl

# GRID
# Only a legal placement sits on the rails, so the grid is checked here and not after global placement.
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -error_file $::env(REPORTS_DIR)/3_grid_vdd.rpt
check_power_grid -net VSS -error_file $::env(REPORTS_DIR)/3_grid_vss.rpt
