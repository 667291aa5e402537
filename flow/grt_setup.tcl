# ROUTING RESOURCES
# Set here rather than in FASTROUTE_TCL, which routability-driven placement also reads and would inflate
# the cells by. The pairs come from GRT_LAYER_ADJUSTMENTS in config.mk, which make grt-trial reads too.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# REPAIR LIMIT
# The stage's own repair after global route calls repair_timing_helper, which sets no bound. It is
# redefined here with the same settings and a bound of 800 iterations, as after the clock tree.
rename ::repair_timing_helper ::repair_timing_helper_unbounded
proc ::repair_timing_helper {args} {
  ::repair_timing_helper_unbounded -max_iterations 800 {*}$args
}

# ANTENNAS
# Run full-3 failed sign-off's antenna check after the route stage's repair rounds, each of which runs the
# detailed router again. The repair at global route takes a margin of 30% on the ratio, so that the routed
# wires, which leave the guides here and there, still meet the rule after detailed routing.
rename ::repair_antennas ::repair_antennas_unmargined
proc ::repair_antennas {args} {
  ::repair_antennas_unmargined -ratio_margin 30 {*}$args
}
