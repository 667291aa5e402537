set results build/flow/results/asap7/rpt_tracker/base
set database $results/3_place.odb
foreach stage {4_cts 5_route 6_final} {
  if {[file exists $results/$stage.odb]} {
    set database $results/$stage.odb
  }
}
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]

# CELL COUNT
# ASAP7 names the threshold voltage in the last part of the cell name: R, L or SL. Taps, fill and decaps
# are physical only and are not counted.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ENDCAP* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> vt]} {
    puts "FAIL SLVT share: [$inst getName] is a [$master getName], which has no threshold voltage in its name"
    exit 1
  }
  incr cells
  if {$vt eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL SLVT share: no standard cells in $database"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set result [format "SLVT share %.1f%% (%d of %d cells) in %s" $share $slvt $cells [file tail $database]]
if {$share > 32.0} {
  puts "FAIL $result, above 32%"
  exit 1
}
puts "PASS $result"
