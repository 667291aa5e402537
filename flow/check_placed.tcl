# PLACEMENT
set violations [check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_placement_violations.rpt]
if {$violations > 0} {
  error "$violations placement violations"
}

# SUPPLY PINS
# Buffers from placement and repair join the supply nets here, by the rules that the grid step stored.
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

# GRID
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -error_file $::env(REPORTS_DIR)/3_grid_vdd.rpt
check_power_grid -net VSS -error_file $::env(REPORTS_DIR)/3_grid_vss.rpt
