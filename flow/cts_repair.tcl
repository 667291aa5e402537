# SRAM CLOCK PINS
foreach {iterm net} $::sram_clock_pins {
  $iterm connect $net
}

# CLOCK GATES AND PORT REGISTERS
source $::env(FLOW_DIR)/cts_gates.tcl
source $::env(FLOW_DIR)/cts_ports.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which the built tree sets.
set ::clock_tree_built 1
read_sdc $::env(RPT_SDC_FILE)
estimate_parasitics -placement
report_clock_skew

# FUNCTIONAL REPAIR
# In the clock-tree trial repair held one endpoint for 300 iterations without a gain, so the round is
# bounded. Global route repairs again.
repair_timing_helper -max_iterations 800

# SHIFT HOLD
# Shift mode leaves scan_en free. Hold does not depend on the period, so the functional constraints with
# the enable freed check every hold path of both modes, the paths from scan_en to the SE pins included.
# The repair at global route holds scan_en at 0 and does not see those paths.
# The scan_en tree is a chain of slew buffers, about 2.6 ns at SS to its far end. That meets setup at the
# shift period, but at the core period most SE pins miss it, and the repair then added no delay on the
# branch near the port (39 SE pins left up to 32 ps short at FF). Setup from scan_en is left out for
# this pass only.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
