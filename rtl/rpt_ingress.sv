// Descriptor ingress: input buffer, canonical key, hash and request launch for one direction.
module rpt_ingress
  import rpt_pkg::*;
#(
  parameter bit RETURN_SIDE = 1'b0,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic enable,                            // core initialized and configured

  // PORT
  input  logic in_valid,
  input  logic [DESCRIPTOR_BITS-1:0] in_data,
  output logic in_credit,
  output logic in_ready,

  // REQUEST BUS COPIES
  output logic [GROUPS-1:0] request_valid,
  output request_t [GROUPS-1:0] request,
  output logic [TIME_BITS-1:0] watermark,

  // RETURNED CREDITS
  input  logic [GROUPS-1:0] group_credit,
  input  logic slot_release
);

endmodule
