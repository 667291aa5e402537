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
  output logic age_written,

  input  logic stat_fwd_lookup,
  input  logic stat_fwd_hit,
  input  logic stat_fwd_insert,
  input  logic stat_fwd_full,
  input  logic stat_ret_lookup,
  input  logic stat_ret_hit,
  input  logic [1:0] stat_closes,
  input  logic [2:0] stat_evictions
);

  logic ready_sync;
  logic config_sync;
  logic armed;
  logic armed_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic request;
  logic request_sync;
  logic request_write;
  logic request_config;
  logic [2:0] request_index;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic response_error;

  // CORE TO APB SYNCHRONIZERS
  // The acknowledge resets high on the APB side, so that after an APB reset no
  // request goes out before the core has dropped an acknowledge left from before.
  rpt_regs_sync u_ready_sync (
    .clk(pclk),
    .rst_n(presetn),
    .async_in(core_ready),
    .sync_out(ready_sync)
  );

  rpt_regs_sync u_config_sync (
    .clk(pclk),
    .rst_n(presetn),
    .async_in(config_request),
    .sync_out(config_sync)
  );

  rpt_regs_sync u_armed_sync (
    .clk(pclk),
    .rst_n(presetn),
    .async_in(armed),
    .sync_out(armed_sync)
  );

  rpt_regs_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(presetn),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // APB TO CORE SYNCHRONIZER
  // Resets high, so that a request left up from before a core reset is never taken.
  rpt_regs_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  // APB END
  rpt_regs_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ready_sync(ready_sync),
    .config_sync(config_sync),
    .armed_sync(armed_sync),
    .acknowledge_sync(acknowledge_sync),
    .request(request),
    .request_write(request_write),
    .request_config(request_config),
    .request_index(request_index),
    .request_data(request_data),
    .response_data(response_data),
    .response_error(response_error)
  );

  // CORE END
  rpt_regs_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .request_sync(request_sync),
    .request_write(request_write),
    .request_config(request_config),
    .request_index(request_index),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .armed(armed),
    .response_data(response_data),
    .response_error(response_error),
    .core_ready(core_ready),
    .config_request(config_request),
    .config_done(config_done),
    .age_period(age_period),
    .age_written(age_written),
    .stat_fwd_lookup(stat_fwd_lookup),
    .stat_fwd_hit(stat_fwd_hit),
    .stat_fwd_insert(stat_fwd_insert),
    .stat_fwd_full(stat_fwd_full),
    .stat_ret_lookup(stat_ret_lookup),
    .stat_ret_hit(stat_ret_hit),
    .stat_closes(stat_closes),
    .stat_evictions(stat_evictions)
  );

endmodule
