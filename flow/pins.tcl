# Forward, result, counter, APB, clock, reset and scan pins go on the west edge and the return side on the
# east edge. The placer then puts each pin near its logic, on M4 for these side edges.
set west {}
foreach port [get_ports {clk rst_n pclk presetn fwd_* cnt_* apb_* scan_*}] {
  lappend west [get_full_name $port]
}
set east {}
foreach port [get_ports {ret_*}] {
  lappend east [get_full_name $port]
}
set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east

set total [llength [concat [all_inputs] [all_outputs]]]
if {[llength $west] + [llength $east] != $total} {
  error "[expr {$total - [llength $west] - [llength $east]}] ports have no edge"
}
