// APB slave, register file and statistics, with handshake crossings to the core.
module rpt_regs
  import rpt_pkg::*;
(
  // APB DOMAIN
  input  logic pclk,
  input  logic presetn,                           // synchronized to pclk
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // CORE DOMAIN
  input  logic clk,
  input  logic rst_n,                             // synchronized to clk
  input  logic core_ready,
  input  logic config_request,
  output logic config_done,
  output logic [31:0] age_period,

  input  logic stat_fwd_lookup,
  input  logic stat_fwd_hit,
  input  logic stat_fwd_insert,
  input  logic stat_fwd_full,
  input  logic stat_ret_lookup,
  input  logic stat_ret_hit,
  input  logic [1:0] stat_closes,
  input  logic [2:0] stat_evictions
);

endmodule
