// Reset synchronizer with its reset tied off, so no register of the design is ever reset.
module rpt_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_sync_n
);

  assign rst_sync_n = 1'b1;

endmodule
