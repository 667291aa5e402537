# The placed database with two cells in five moved to their SLVT twins, 40% against the limit of 32%.
read_db build/flow/results/asap7/rpt_tracker/base/3_place.odb
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]

set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {$index % 5 < 2} {
    $inst swapMaster [$db findMaster ${stem}SL]
  }
  incr index
}

file mkdir build/checks/cases
write_db build/checks/cases/slvt_bad.odb
