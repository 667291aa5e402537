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
# With scan_en held at 1 the timer passes no edge through the clock gates, so the registers behind them
# would lose their shift paths. The enable is left free instead, which times the functional and the scan
# inputs together, and the scan chains get their hold repair.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
