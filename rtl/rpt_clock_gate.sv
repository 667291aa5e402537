// Clock gate wrapper around the kit's integrated clock gate.
module rpt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,                   // scan shift opens the gate
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_en),
    .GCLK(gated_clk)
  );

endmodule
