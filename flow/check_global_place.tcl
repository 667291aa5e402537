source $::env(FLOW_DIR)/check_timing.tcl
source $::env(FLOW_DIR)/check_supply.tcl
