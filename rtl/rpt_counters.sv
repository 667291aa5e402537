// Backend connection counters: event merge, two counter pipelines and the update stream.
module rpt_counters
  import rpt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  // EVENTS FROM THE GROUPS
  input  logic [GROUPS-1:0] event_valid,
  input  count_event_t [GROUPS-1:0] count_event,
  output logic [GROUPS-1:0] event_credit,

  // CLEAR WORD AFTER A CORE RESET
  input  logic clear_request,
  output logic clear_sent,

  // UPDATE STREAM
  output logic cnt_valid,
  output logic [31:0] cnt_data,

  output logic [2:0] evictions                    // taken this cycle, for statistics
);

endmodule
