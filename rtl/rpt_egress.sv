// Result egress: merge buffer for the four group result buses and the output register.
module rpt_egress
  import rpt_pkg::*;
#(
  parameter bit RETURN_SIDE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [GROUPS-1:0] result_valid,
  input  result_t [GROUPS-1:0] result,

  output logic out_valid,
  output result_t out_result,
  output logic slot_release,

  // STATISTICS, ONE PULSE PER RESULT SENT
  output logic stat_lookup,
  output logic stat_hit,
  output logic stat_new,
  output logic stat_full,
  output logic stat_closed
);

endmodule
