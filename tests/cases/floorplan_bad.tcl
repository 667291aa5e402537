# A placed database with three floorplan faults for the floorplan check to find: bank 4 turned to R0,
# ret_in_valid moved to the west edge, and the last flop of scan chain 0 cut out of the chain.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {gen_group\\?\[1\\?\]\.u_group\.gen_bank\\?\[0\\?\]\.u_bank\.u_sram\.u_macro} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set bterm [$block findBTerm ret_in_valid]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [$die xMin] [expr {[$die yMin] + 4000}] [expr {[$die xMin] + $width}] [expr {[$die yMin] + 4000 + $height}]
$pin setPlacementStatus PLACED

set scan_out [$block findBTerm {scan_out[0]}]
$scan_out disconnect
$scan_out connect [odb::dbNet_create $block floating_scan_out]

file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
