# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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
set half [expr {0.5 * 10000}]

# CORE DOMAIN PORTS
# Chains 0 to 14 hold clk registers and chain 15 the pclk registers (plan, Scan): each scan port
# counts from the clock of its chain.
# scan_en has no case analysis here. It is timed as a core input, so that its net to the SE pin of every
# scan flop and clock gate has setup and hold checks, and the functional inputs of the scan flops are timed
# at the shift period as well. Held at 1, it would disable the rising CLK to GCLK arc of the kit's clock
# gate in the timer, and every register behind a gate would lose its clock.
set core_inputs [get_ports {fwd_in_valid fwd_in_data[*] ret_in_valid ret_in_data[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {fwd_in_credit fwd_in_ready fwd_res_valid fwd_res_data[*] ret_in_credit ret_in_ready ret_sts_valid ret_sts_data[*] cnt_valid cnt_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $half $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $half $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB DOMAIN PORTS
# scan_en also drives the SE pins of chain 15, so it counts from pclk as well.
set_input_delay {*}$apb -max $half -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb -max $half $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $half $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# rst_n and presetn stay asynchronous in shift and reach only their synchronizers. Each gets a zero input
# delay on its own clock so that the synchronizer is a constrained endpoint, and keeps a bound of one
# shift period with no hold check.
# The delay counts from the clock's source: the bound is on the wire from the pin to the synchronizer.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The two shift clocks come from separate tester pins and each chain stays in one domain, so the
# functional paths between the domains keep a bound of one shift period and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
