# CLOCKS
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: scan_en is held low, so every scan flop takes its functional input and every clock
# gate follows its own enable. Its net to the SE pins is timed in shift mode, which leaves it free.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so their delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Port budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# FORWARD DESCRIPTORS AND RESULTS
set_input_delay {*}$core -max 330 [get_ports {fwd_in_valid fwd_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fwd_in_valid fwd_in_data[*]}]
set_output_delay {*}$core -max 375 [get_ports {fwd_in_credit fwd_in_ready fwd_res_valid fwd_res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fwd_in_credit fwd_in_ready fwd_res_valid fwd_res_data[*]}]

# RETURN DESCRIPTORS AND STATUS
set_input_delay {*}$core -max 330 [get_ports {ret_in_valid ret_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ret_in_valid ret_in_data[*]}]
set_output_delay {*}$core -max 300 [get_ports {ret_in_credit ret_in_ready ret_sts_valid ret_sts_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {ret_in_credit ret_in_ready ret_sts_valid ret_sts_data[*]}]

# COUNTER STREAM
set_output_delay {*}$core -max 455 [get_ports {cnt_valid cnt_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cnt_valid cnt_data[*]}]

# APB
set_input_delay {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# SCAN
# Chains 0 to 14 hold clk registers and chain 15 the pclk registers (plan, Scan), so each scan port
# counts from the clock of its chain, with half that clock's period for the tester.
set core_scan_budget [expr {0.5 * 833.3}]
set apb_scan_budget [expr {0.5 * 10000}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max $apb_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
# scan_en also drives chain 15. It is held low in this mode, and its pclk delay serves the hold repairs
# that free it.
set_input_delay {*}$apb -max $apb_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$apb -max $apb_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n and presetn are asynchronous and reach only their two-flop synchronizers. Each gets a zero input
# delay on its own clock so that the synchronizer is a constrained endpoint, and is bounded to one period
# of that clock with no hold check.
# The delay counts from the clock's source, not from the mean arrival at the registers: the bound is on the
# wire from the pin to the synchronizer, and -ignore_clock_latency leaves the tree out at the far end too.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 833.3 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every path between them ends in a synchronizer or in a register that the
# handshake holds stable, so it is bounded to one core cycle to keep the crossing latency known, and has no hold check.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
