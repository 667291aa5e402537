# REGIONS
# The regions have done their work in global placement. Repair and legalization run without them, so that
# new buffers may sit among the groups' cells.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SETUP REPAIR
# Timing is repaired on the global placement, before legalization, at the slow corner with the scan flops,
# clock gates, derates and uncertainty in. SLVT cells become available from this step on. Only the worst
# tenth of the failing endpoints is repaired for total slack: the rest went at about a hundred endpoints a
# minute, and the clock tree and global route repair again.
# The ideal clocks leave out what the tree costs. In the clock-tree trial, 5% derates on about 600 ps of
# insertion and the spread of the register tree took 50 to 110 ps from most paths, so repair here aims
# 50 ps above zero.
estimate_parasitics -placement
repair_timing -setup -setup_margin 50 -repair_tns 10 -verbose
report_tns
report_wns
