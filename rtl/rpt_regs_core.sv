// Core end of the register handshake, the core copy of AGE_PERIOD and the statistics counters.
module rpt_regs_core
  import rpt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // HANDSHAKE, FIELDS HELD BY THE APB SIDE
  input  logic request_sync,
  input  logic request_write,
  input  logic request_config,
  input  logic [2:0] request_index,
  input  logic [31:0] request_data,
  output logic acknowledge,
  output logic armed,
  output logic [31:0] response_data,
  output logic response_error,

  // START-UP
  input  logic core_ready,
  input  logic config_request,
  output logic config_done,
  output logic [31:0] age_period,
  output logic age_written,

  // STATISTIC EVENTS
  input  logic stat_fwd_lookup,
  input  logic stat_fwd_hit,
  input  logic stat_fwd_insert,
  input  logic stat_fwd_full,
  input  logic stat_ret_lookup,
  input  logic stat_ret_hit,
  input  logic [1:0] stat_closes,
  input  logic [2:0] stat_evictions
);

  logic take;
  logic refuse;
  logic [31:0] statistic [STATISTICS];
  logic [2:0] increment [STATISTICS];

  // HANDSHAKE
  // A new request is taken only after the line has been seen low since the reset.
  assign take = armed && request_sync && !acknowledge;
  assign refuse = !request_config && !core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync)
        armed <= 1'b1;
      if (take)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  // The response is not reset and changes only when a request is taken, so it is
  // stable whenever the APB side can still see an acknowledge, across a core reset too.
  always_ff @(posedge clk) begin
    if (take) begin
      response_error <= refuse;
      if (request_write || refuse)
        response_data <= '0;
      else
        response_data <= statistic[request_index];
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_period <= AGE_PERIOD_RESET;
      config_done <= 1'b0;
    end else if (take && request_write && !refuse) begin
      age_period <= request_data;
      if (request_config && config_request)
        config_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      age_written <= 1'b0;
    else
      age_written <= take && request_write && !refuse;
  end

  // STATISTICS
  assign increment[0] = {2'b00, stat_fwd_lookup};
  assign increment[1] = {2'b00, stat_fwd_hit};
  assign increment[2] = {2'b00, stat_fwd_insert};
  assign increment[3] = {2'b00, stat_fwd_full};
  assign increment[4] = {2'b00, stat_ret_lookup};
  assign increment[5] = {2'b00, stat_ret_hit};
  assign increment[6] = {1'b0, stat_closes};
  assign increment[7] = stat_evictions;

  for (genvar s = 0; s < STATISTICS; s++) begin : gen_statistic
    always_ff @(posedge clk) begin
      if (!rst_n)
        statistic[s] <= '0;
      else
        statistic[s] <= statistic[s] + 32'(increment[s]);
    end
  end

endmodule
