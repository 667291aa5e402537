// Bank group controller: request queues, ordering, issue to four banks, aging and counter events.
module rpt_group
  import rpt_pkg::*;
#(
  parameter int GROUP = 0,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic [31:0] age_period,

  // REQUESTS FROM THE STATIONS
  input  logic fwd_request_valid,
  input  request_t fwd_request,
  input  logic ret_request_valid,
  input  request_t ret_request,
  input  logic [TIME_BITS-1:0] fwd_watermark,
  input  logic [TIME_BITS-1:0] ret_watermark,

  // CREDIT PULSES, ONE PER ISSUED REQUEST
  output logic fwd_credit,
  output logic ret_credit,

  // RESULTS TO THE EGRESSES
  output logic fwd_result_valid,
  output result_t fwd_result,
  output logic ret_result_valid,
  output result_t ret_result,

  // COUNTER EVENTS
  output logic event_valid,
  output count_event_t count_event,
  input  logic event_credit
);

endmodule
