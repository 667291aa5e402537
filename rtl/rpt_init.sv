// Core start-up sequence: table sweep, configuration, clear word, then ready.
module rpt_init
  import rpt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic config_request,                    // level until config_done
  input  logic config_done,
  output logic clear_request,                     // level until clear_sent
  input  logic clear_sent,
  output logic enable
);

endmodule
