# ROUTING RESOURCES
# Set here rather than in FASTROUTE_TCL, which routability-driven placement also reads and would inflate
# the cells by. The pairs come from GRT_LAYER_ADJUSTMENTS in config.mk, which make grt-trial reads too.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# REPAIR LIMIT AND SHIFT HOLD
# The stage's own repair after global route calls repair_timing_helper, which sets no bound. It is
# redefined here with the same settings and a bound of 800 iterations, as after the clock tree.
# scan_en is freed for it as in the tree stage's shift hold pass, so that the hold of the scan inputs and
# of the scan_en net is repaired on routed estimates too. Setup from scan_en is left out, because the
# core period does not apply to it.
rename ::repair_timing_helper ::repair_timing_helper_unbounded
proc ::repair_timing_helper {args} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  ::repair_timing_helper_unbounded -max_iterations 800 {*}$args
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
}

# ANTENNAS
# Run full-3 failed sign-off's antenna check after the route stage's repair rounds, each of which runs the
# detailed router again. The repair at global route takes a margin of 30% on the ratio, so that the routed
# wires, which leave the guides here and there, still meet the rule after detailed routing.
rename ::repair_antennas ::repair_antennas_unmargined
proc ::repair_antennas {args} {
  ::repair_antennas_unmargined -ratio_margin 30 {*}$args
}
