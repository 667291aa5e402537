# The stitched database with the scan enable of one flop tied low. The chain still traces from scan_in
# to scan_out, but in shift that flop takes its functional input, so its chain loses the pattern.
read_db build/flow/results/asap7/rpt_tracker/base/3_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_enable_tie]
set low [odb::dbNet_create $block scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "SE of [$flop getName] tied low"

file mkdir build/checks/cases
write_db build/checks/cases/scan_shift_bad.odb
