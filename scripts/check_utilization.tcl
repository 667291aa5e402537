set database build/flow/results/asap7/rpt_tracker/base/2_floorplan.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]

# AREAS
# Taps, fill and decaps are physical only and stay out of the figure, as they stay out of the plan's sizing.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match ENDCAP* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0.0 || $cell_area <= 0.0} {
  puts "FAIL utilization: no core or no cells in $database"
  exit 1
}

# LIMITS
# The outline was sized for 52% with the synthesized netlist, so by default the figure is taken on the
# floorplan database, before placement adds buffers. A later netlist may move it by 3 points before the
# outline has to change.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set result [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2) in %s" \
  $utilization $cell_area $macro_area $core_area [file tail $database]]
if {$utilization < 49.0 || $utilization > 55.0} {
  puts "FAIL $result, not within 49% to 55%"
  exit 1
}
puts "PASS $result"
