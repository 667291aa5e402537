// Return-path connection tracker: one instance of the switch's flow table for a pair of packet streams.
module rpt_tracker
  import rpt_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  // FORWARD DESCRIPTORS AND RESULTS (WEST)
  input  logic fwd_in_valid,
  input  logic [127:0] fwd_in_data,
  output logic fwd_in_credit,
  output logic fwd_in_ready,
  output logic fwd_res_valid,
  output logic [28:0] fwd_res_data,

  // RETURN DESCRIPTORS AND STATUS (EAST)
  input  logic ret_in_valid,
  input  logic [127:0] ret_in_data,
  output logic ret_in_credit,
  output logic ret_in_ready,
  output logic ret_sts_valid,
  output logic [29:0] ret_sts_data,

  // COUNTER STREAM (WEST)
  output logic cnt_valid,
  output logic [31:0] cnt_data,

  // APB (WEST)
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // SCAN (WEST)
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  rpt_reset_sync u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .rst_sync_n(core_rst_sync_n)
  );

  rpt_reset_sync u_apb_reset (
    .clk(pclk),
    .async_rst_n(presetn),
    .rst_sync_n(apb_rst_sync_n)
  );

  // Every unit gets the core reset through the same number of stages, so that both
  // port-time counters and all init sweeps start in the same cycle.
  logic fwd_ingress_rst_n;
  logic ret_ingress_rst_n;
  logic fwd_egress_rst_n;
  logic ret_egress_rst_n;
  logic counters_rst_n;
  logic init_rst_n;
  logic regs_rst_n;

  rpt_pipe #(.STAGES(RESET_STAGES)) u_fwd_ingress_rst (.clk(clk), .rst_n(1'b1), .in_data(core_rst_sync_n), .out_data(fwd_ingress_rst_n));
  rpt_pipe #(.STAGES(RESET_STAGES)) u_ret_ingress_rst (.clk(clk), .rst_n(1'b1), .in_data(core_rst_sync_n), .out_data(ret_ingress_rst_n));
  rpt_pipe #(.STAGES(RESET_STAGES)) u_fwd_egress_rst (.clk(clk), .rst_n(1'b1), .in_data(core_rst_sync_n), .out_data(fwd_egress_rst_n));
  rpt_pipe #(.STAGES(RESET_STAGES)) u_ret_egress_rst (.clk(clk), .rst_n(1'b1), .in_data(core_rst_sync_n), .out_data(ret_egress_rst_n));
  rpt_pipe #(.STAGES(RESET_STAGES)) u_counters_rst (.clk(clk), .rst_n(1'b1), .in_data(core_rst_sync_n), .out_data(counters_rst_n));
  rpt_pipe #(.STAGES(RESET_STAGES)) u_init_rst (.clk(clk), .rst_n(1'b1), .in_data(core_rst_sync_n), .out_data(init_rst_n));
  rpt_pipe #(.STAGES(RESET_STAGES)) u_regs_rst (.clk(clk), .rst_n(1'b1), .in_data(core_rst_sync_n), .out_data(regs_rst_n));

  // START-UP AND REGISTERS
  logic config_request;
  logic config_done;
  logic clear_request;
  logic clear_sent;
  logic core_enable;
  logic [31:0] age_period;
  logic age_written;

  rpt_init u_init (
    .clk(clk),
    .rst_n(init_rst_n),
    .config_request(config_request),
    .config_done(config_done),
    .clear_request(clear_request),
    .clear_sent(clear_sent),
    .enable(core_enable)
  );

  logic fwd_stat_lookup;
  logic fwd_stat_hit;
  logic fwd_stat_new;
  logic fwd_stat_full;
  logic fwd_stat_closed;
  logic ret_stat_lookup;
  logic ret_stat_hit;
  logic ret_stat_closed;
  logic [2:0] evictions;
  logic [4:0] fwd_stats_west;
  logic [2:0] ret_stats_west;

  rpt_pipe #(.WIDTH(5), .STAGES(2)) u_fwd_stat_pipe (
    .clk(clk),
    .rst_n(regs_rst_n),
    .in_data({fwd_stat_lookup, fwd_stat_hit, fwd_stat_new, fwd_stat_full, fwd_stat_closed}),
    .out_data(fwd_stats_west)
  );

  rpt_pipe #(.WIDTH(3), .STAGES(2)) u_ret_stat_pipe (
    .clk(clk),
    .rst_n(regs_rst_n),
    .in_data({ret_stat_lookup, ret_stat_hit, ret_stat_closed}),
    .out_data(ret_stats_west)
  );

  rpt_regs u_regs (
    .pclk(pclk),
    .presetn(apb_rst_sync_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(regs_rst_n),
    .core_ready(core_enable),
    .config_request(config_request),
    .config_done(config_done),
    .age_period(age_period),
    .age_written(age_written),
    .stat_fwd_lookup(fwd_stats_west[4]),
    .stat_fwd_hit(fwd_stats_west[3]),
    .stat_fwd_insert(fwd_stats_west[2]),
    .stat_fwd_full(fwd_stats_west[1]),
    .stat_ret_lookup(ret_stats_west[2]),
    .stat_ret_hit(ret_stats_west[1]),
    .stat_closes({1'b0, fwd_stats_west[0]} + {1'b0, ret_stats_west[0]}),
    .stat_evictions(evictions)
  );

  // INGRESSES
  logic fwd_enable;
  logic ret_enable;

  rpt_pipe #(.STAGES(2)) u_fwd_enable_pipe (.clk(clk), .rst_n(fwd_ingress_rst_n), .in_data(core_enable), .out_data(fwd_enable));
  rpt_pipe #(.STAGES(2)) u_ret_enable_pipe (.clk(clk), .rst_n(ret_ingress_rst_n), .in_data(core_enable), .out_data(ret_enable));

  logic [GROUPS-1:0] fwd_launch_valid;
  logic [GROUPS-1:0] ret_launch_valid;
  request_t [GROUPS-1:0] fwd_launch;
  request_t [GROUPS-1:0] ret_launch;
  logic [TIME_BITS-1:0] fwd_watermark;
  logic [TIME_BITS-1:0] ret_watermark;
  logic [GROUPS-1:0] fwd_group_credit;
  logic [GROUPS-1:0] ret_group_credit;
  logic fwd_slot_release;
  logic ret_slot_release;

  rpt_ingress #(
    .RETURN_SIDE(1'b0),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_fwd_ingress (
    .clk(clk),
    .rst_n(fwd_ingress_rst_n),
    .test_en(scan_en),
    .enable(fwd_enable),
    .in_valid(fwd_in_valid),
    .in_data(fwd_in_data),
    .in_credit(fwd_in_credit),
    .in_ready(fwd_in_ready),
    .request_valid(fwd_launch_valid),
    .request(fwd_launch),
    .watermark(fwd_watermark),
    .group_credit(fwd_group_credit),
    .slot_release(fwd_slot_release)
  );

  rpt_ingress #(
    .RETURN_SIDE(1'b1),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_ret_ingress (
    .clk(clk),
    .rst_n(ret_ingress_rst_n),
    .test_en(scan_en),
    .enable(ret_enable),
    .in_valid(ret_in_valid),
    .in_data(ret_in_data),
    .in_credit(ret_in_credit),
    .in_ready(ret_in_ready),
    .request_valid(ret_launch_valid),
    .request(ret_launch),
    .watermark(ret_watermark),
    .group_credit(ret_group_credit),
    .slot_release(ret_slot_release)
  );

  // GROUPS, WITH THEIR STATIONS AND RETURN PATHS
  logic [GROUPS-1:0] fwd_result_valid;
  logic [GROUPS-1:0] ret_result_valid;
  result_t [GROUPS-1:0] fwd_result;
  result_t [GROUPS-1:0] ret_result;
  logic [GROUPS-1:0] event_valid;
  count_event_t [GROUPS-1:0] count_event;
  logic [GROUPS-1:0] event_credit;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic rst_group_n;
    logic fwd_station_valid;
    logic ret_station_valid;
    request_t fwd_station_request;
    request_t ret_station_request;
    logic [TIME_BITS-1:0] fwd_station_watermark;
    logic [TIME_BITS-1:0] ret_station_watermark;
    logic [31:0] group_age_period;
    logic group_age_restart;
    logic fwd_credit;
    logic ret_credit;
    logic group_event_valid;
    count_event_t group_event;
    logic group_event_credit;

    rpt_pipe #(.STAGES(RESET_STAGES)) u_group_rst (.clk(clk), .rst_n(1'b1), .in_data(core_rst_sync_n), .out_data(rst_group_n));

    rpt_station u_fwd_station (
      .clk(clk),
      .rst_n(rst_group_n),
      .test_en(scan_en),
      .in_valid(fwd_launch_valid[g]),
      .in_request(fwd_launch[g]),
      .out_valid(fwd_station_valid),
      .out_request(fwd_station_request)
    );

    rpt_station u_ret_station (
      .clk(clk),
      .rst_n(rst_group_n),
      .test_en(scan_en),
      .in_valid(ret_launch_valid[g]),
      .in_request(ret_launch[g]),
      .out_valid(ret_station_valid),
      .out_request(ret_station_request)
    );

    rpt_pipe #(.WIDTH(TIME_BITS)) u_fwd_mark (.clk(clk), .rst_n(rst_group_n), .in_data(fwd_watermark), .out_data(fwd_station_watermark));
    rpt_pipe #(.WIDTH(TIME_BITS)) u_ret_mark (.clk(clk), .rst_n(rst_group_n), .in_data(ret_watermark), .out_data(ret_station_watermark));

    rpt_pipe #(.WIDTH(33), .STAGES(2), .RESET_VALUE({1'b0, AGE_PERIOD_RESET})) u_age_pipe (
      .clk(clk),
      .rst_n(rst_group_n),
      .in_data({age_written, age_period}),
      .out_data({group_age_restart, group_age_period})
    );

    rpt_group #(
      .GROUP(g),
      .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_group (
      .clk(clk),
      .rst_n(rst_group_n),
      .test_en(scan_en),
      .age_period(group_age_period),
      .age_restart(group_age_restart),
      .fwd_request_valid(fwd_station_valid),
      .fwd_request(fwd_station_request),
      .ret_request_valid(ret_station_valid),
      .ret_request(ret_station_request),
      .fwd_watermark(fwd_station_watermark),
      .ret_watermark(ret_station_watermark),
      .fwd_credit(fwd_credit),
      .ret_credit(ret_credit),
      .fwd_result_valid(fwd_result_valid[g]),
      .fwd_result(fwd_result[g]),
      .ret_result_valid(ret_result_valid[g]),
      .ret_result(ret_result[g]),
      .event_valid(group_event_valid),
      .count_event(group_event),
      .event_credit(group_event_credit)
    );

    // Credit pulses and counter events take one repeater stage across the strip.
    rpt_pipe u_fwd_credit_pipe (.clk(clk), .rst_n(rst_group_n), .in_data(fwd_credit), .out_data(fwd_group_credit[g]));
    rpt_pipe u_ret_credit_pipe (.clk(clk), .rst_n(rst_group_n), .in_data(ret_credit), .out_data(ret_group_credit[g]));
    rpt_pipe #(.WIDTH(1 + $bits(count_event_t))) u_event_pipe (
      .clk(clk),
      .rst_n(rst_group_n),
      .in_data({group_event_valid, group_event}),
      .out_data({event_valid[g], count_event[g]})
    );
    rpt_pipe u_event_credit_pipe (.clk(clk), .rst_n(rst_group_n), .in_data(event_credit[g]), .out_data(group_event_credit));
  end

  // EGRESSES
  result_t fwd_out;
  result_t ret_out;

  rpt_egress #(.RETURN_SIDE(1'b0)) u_fwd_egress (
    .clk(clk),
    .rst_n(fwd_egress_rst_n),
    .result_valid(fwd_result_valid),
    .result(fwd_result),
    .out_valid(fwd_res_valid),
    .out_result(fwd_out),
    .slot_release(fwd_slot_release),
    .stat_lookup(fwd_stat_lookup),
    .stat_hit(fwd_stat_hit),
    .stat_new(fwd_stat_new),
    .stat_full(fwd_stat_full),
    .stat_closed(fwd_stat_closed)
  );

  rpt_egress #(.RETURN_SIDE(1'b1)) u_ret_egress (
    .clk(clk),
    .rst_n(ret_egress_rst_n),
    .result_valid(ret_result_valid),
    .result(ret_result),
    .out_valid(ret_sts_valid),
    .out_result(ret_out),
    .slot_release(ret_slot_release),
    .stat_lookup(ret_stat_lookup),
    .stat_hit(ret_stat_hit),
    .stat_new(),
    .stat_full(),
    .stat_closed(ret_stat_closed)
  );

  assign fwd_res_data = fwd_out[28:0];
  assign ret_sts_data = ret_out;

  // COUNTERS
  rpt_counters u_counters (
    .clk(clk),
    .rst_n(counters_rst_n),
    .test_en(scan_en),
    .event_valid(event_valid),
    .count_event(count_event),
    .event_credit(event_credit),
    .clear_request(clear_request),
    .clear_sent(clear_sent),
    .cnt_valid(cnt_valid),
    .cnt_data(cnt_data),
    .evictions(evictions)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

endmodule
