# A database after clock tree synthesis with eight buffers added in the clock of the fwd_res_valid
# register, which puts that port register far later than the mean arrival of clk.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# The register behind the port, past output buffers and the inverter after QN
set net [[$block findBTerm fwd_res_valid] getNet]
while 1 {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
  set net [[$inst findITerm A] getNet]
}
puts "fwd_res_valid comes from [$inst getName]"

set clock_pin [$inst findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
set location [$inst getLocation]
for {set index 0} {$index < 8} {incr index} {
  set delay [odb::dbInst_create $block $buffer clock_delay_$index]
  $delay setLocation {*}$location
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $clock_net
  set clock_net [odb::dbNet_create $block clock_delay_net_$index]
  [$delay findITerm Y] connect $clock_net
}
$clock_pin connect $clock_net

file mkdir build/checks/cases
write_db build/checks/cases/clock_skew_bad.odb
