# The floorplan database with large buffers added up to 8% of the core area, as if the netlist had grown
# that much after the outline was fixed. Utilization ends above the 55% limit from any start within limits.
read_db build/flow/results/asap7/rpt_tracker/base/2_floorplan.odb
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]

set core [$block getCoreArea]
set target [expr {0.08 * [$core dx] * [$core dy]}]
set area [expr {[$buffer getWidth] * [$buffer getHeight]}]
for {set index 0} {$index * $area < $target} {incr index} {
  odb::dbInst_create $block $buffer extra_buffer_$index
}
puts "added $index buffers"

file mkdir build/checks/cases
write_db build/checks/cases/utilization_bad.odb
