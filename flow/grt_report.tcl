# TIMING BY CORNER
foreach scene {slow fast} {
  report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end
}
report_tns
report_wns
report_check_types -max_slew -max_capacitance
