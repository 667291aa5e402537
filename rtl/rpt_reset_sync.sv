// Reset synchronizer: releases and asserts the reset on clock edges.
module rpt_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_sync_n
);

  logic first_stage;

  // No ASAP7 scan flop has an asynchronous reset, so assertion is synchronous too
  // and the clock must run while the reset is held.
  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    rst_sync_n <= first_stage;
  end

endmodule
