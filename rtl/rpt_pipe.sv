// Register pipeline without enable, for watermarks, credit pulses and reset fan-out.
module rpt_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage[0] <= RESET_VALUE;
    else
      stage[0] <= in_data;
  end

  for (genvar s = 1; s < STAGES; s++) begin : gen_stage
    always_ff @(posedge clk) begin
      if (!rst_n)
        stage[s] <= RESET_VALUE;
      else
        stage[s] <= stage[s-1];
    end
  end

  assign out_data = stage[STAGES-1];

endmodule
