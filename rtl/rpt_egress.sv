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

  localparam int SLOT_BITS = $clog2(EGRESS_SLOTS + 1);

  // ARRIVAL LANES
  // The results of one cycle are packed in group order into lanes, and lane k is written to
  // the slot k places after the tail. The buffer is a ring, so it sends in arrival order.
  result_t [GROUPS-1:0] lane;
  logic [GROUPS-1:0] lane_valid;                  // thermometer

  always_comb begin
    logic [2:0] earlier;
    lane = '0;
    lane_valid = '0;
    earlier = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < GROUPS; k++) begin
        lane[k] |= result[g] & {$bits(result_t){result_valid[g] && earlier == 3'(k)}};
        lane_valid[k] |= result_valid[g] && earlier == 3'(k);
      end
      earlier = earlier + 3'(result_valid[g]);
    end
  end

  // MERGE BUFFER (STAGE 8)
  // The fill count lags the arrivals by a cycle, so the late result_valid reaches only the
  // slot enables and the tail. Results written at the last edge are counted in arrived.
  logic [EGRESS_SLOTS-1:0] tail;                  // one-hot, next slot to write
  logic [EGRESS_SLOTS-1:0] head;                  // one-hot, oldest slot
  logic [SLOT_BITS-1:0] backlog;                  // stored before the last edge
  logic [GROUPS-1:0] arrived;                     // written at the last edge
  logic [SLOT_BITS-1:0] stored;
  logic sending;
  result_t slot [EGRESS_SLOTS];

  assign stored = backlog + SLOT_BITS'($countones(arrived));
  assign sending = backlog != '0 || arrived != '0;

  for (genvar s = 0; s < EGRESS_SLOTS; s++) begin : gen_slot
    logic [GROUPS-1:0] at_offset;                 // this slot is k places after the tail
    logic write;
    result_t write_data;

    for (genvar k = 0; k < GROUPS; k++) begin : gen_offset
      assign at_offset[k] = tail[(s - k + EGRESS_SLOTS) % EGRESS_SLOTS];
    end

    assign write = (at_offset & lane_valid) != '0;

    always_comb begin
      write_data = '0;
      for (int k = 0; k < GROUPS; k++)
        write_data |= lane[k] & {$bits(result_t){at_offset[k]}};
    end

    always_ff @(posedge clk) begin
      if (write)
        slot[s] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= EGRESS_SLOTS'(1);
      head <= EGRESS_SLOTS'(1);
      backlog <= '0;
      arrived <= '0;
    end else begin
      case (lane_valid)
        4'b0001: tail <= {tail[EGRESS_SLOTS-2:0], tail[EGRESS_SLOTS-1]};
        4'b0011: tail <= {tail[EGRESS_SLOTS-3:0], tail[EGRESS_SLOTS-1 -: 2]};
        4'b0111: tail <= {tail[EGRESS_SLOTS-4:0], tail[EGRESS_SLOTS-1 -: 3]};
        4'b1111: tail <= {tail[EGRESS_SLOTS-5:0], tail[EGRESS_SLOTS-1 -: 4]};
        default: tail <= tail;
      endcase
      if (sending)
        head <= {head[EGRESS_SLOTS-2:0], head[EGRESS_SLOTS-1]};
      backlog <= stored - SLOT_BITS'(sending);
      arrived <= lane_valid;
    end
  end

  // OUTPUT REGISTER (STAGE 9)
  // Return results never carry new or full, so the return side drives them low.
  result_t head_result;

  always_comb begin
    head_result = '0;
    for (int s = 0; s < EGRESS_SLOTS; s++)
      head_result |= slot[s] & {$bits(result_t){head[s]}};
    if (RETURN_SIDE) begin
      head_result.is_new = 1'b0;
      head_result.full = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      slot_release <= 1'b0;
      stat_lookup <= 1'b0;
      stat_hit <= 1'b0;
      stat_new <= 1'b0;
      stat_full <= 1'b0;
      stat_closed <= 1'b0;
    end else begin
      out_valid <= sending;
      slot_release <= sending;
      stat_lookup <= sending;
      stat_hit <= sending && head_result.hit;
      stat_new <= sending && head_result.is_new;
      stat_full <= sending && head_result.full;
      stat_closed <= sending && head_result.closed;
    end
  end

  always_ff @(posedge clk) begin
    if (sending)
      out_result <= head_result;
  end

  // CHECKS
  // Slots are reserved at launch, so the buffer can never overflow.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      merge_overflow_check: assert (32'(stored) + 32'($countones(result_valid)) <= EGRESS_SLOTS + 32'(sending))
        else $error("merge buffer overflow: %0d stored, %0d arriving", stored, $countones(result_valid));
    end
  end

endmodule
