// Request bus station: one registered repeater stage, payload clocked only with valid.
module rpt_station
  import rpt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic in_valid,
  input  request_t in_request,
  output logic out_valid,
  output request_t out_request
);

endmodule
