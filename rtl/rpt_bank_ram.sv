// Flow bank memory: one 256x128 single-port SRAM behind its own clock gate.
module rpt_bank_ram (
  input  logic clk,
  input  logic test_en,
  input  logic access,                    // read or write this cycle
  input  logic write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic ram_clk;

  rpt_clock_gate u_clock_gate (
    .clk(clk),
    .enable(access),
    .test_en(test_en),
    .gated_clk(ram_clk)
  );

  fakeram_256x128 u_macro (
    .clk(ram_clk),
    .ce_in(access),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
