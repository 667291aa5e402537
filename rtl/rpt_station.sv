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

  logic payload_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  rpt_clock_gate u_clock_gate (
    .clk(clk),
    .enable(in_valid),
    .test_en(test_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_request <= in_request;
  end

endmodule
