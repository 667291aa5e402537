// Counter pipeline for one macro, with pending lane deltas, read-modify-write and the reset sweep.
module rpt_counters_pipeline
  import rpt_pkg::*;
#(
  parameter int SLOTS = 8,
  parameter int DELTA_BITS = 5                  // a slot lives at most SLOTS + 3 cycles, one event each
) (
  input  logic clk,
  input  logic rst_n,
  output logic sweep_done,

  // EVENTS AT THE QUEUE HEADS
  input  logic [GROUPS-1:0] event_valid,
  input  logic [GROUPS-1:0][6:0] event_word,
  input  logic [GROUPS-1:0][1:0] event_lane,
  input  logic [GROUPS-1:0] event_decrement,
  output logic [GROUPS-1:0] event_accept,

  // STREAM PROBE
  input  logic probe_valid,
  input  logic [6:0] probe_word,
  input  logic probe_force,
  output logic probe_take,

  // MACRO PORTS
  output logic read_enable,
  output logic [6:0] read_address,
  input  logic [63:0] read_data,
  output logic write_enable,
  output logic [6:0] write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,

  // WORD WRITTEN OR PROBED, ONE CYCLE BEFORE THE MACRO HOLDS IT
  output logic tap_valid,
  output logic tap_probe,
  output logic [6:0] tap_word,
  output logic [63:0] tap_data,
  output logic [3:0] tap_mask
);

  localparam int SLOTS_PER_GROUP = SLOTS / GROUPS;
  localparam int RANK_BITS = $clog2(GROUPS);

  typedef logic signed [DELTA_BITS-1:0] delta_t;

  // PENDING SLOTS
  logic [SLOTS-1:0] slot_valid;
  logic [6:0] slot_word [SLOTS];
  delta_t slot_delta [SLOTS][4];
  logic pop_ready;                              // pop_select names a waiting slot
  logic [SLOTS-1:0] pop_select;                 // one-hot
  logic [SLOTS-1:0] after_select;               // slots above pop_select

  // READ, MODIFY, WRITE STAGES
  logic a_valid;
  logic a_probe;
  logic [6:0] a_word;
  delta_t a_delta [4];
  logic a_join;
  logic [1:0] a_join_lane;
  logic a_join_decrement;
  logic b_valid;
  logic b_probe;
  logic [6:0] b_word;
  delta_t b_delta [4];
  logic b_forward_c;
  logic b_forward_d;
  logic c_valid;
  logic c_probe;
  logic [6:0] c_word;
  logic [63:0] c_data;
  logic [3:0] c_mask;
  logic [63:0] d_data;
  logic [63:0] base_data;
  logic [63:0] new_data;
  logic [3:0] new_mask;

  // SWEEP
  logic sweep_active;
  logic [6:0] sweep_address;

  // MERGE AND ALLOCATION
  logic [SLOTS-1:0] hit [GROUPS];
  logic [GROUPS-1:0] merge;
  logic [SLOTS-1:0] win [GROUPS];
  logic [RANK_BITS-1:0] rank [GROUPS];
  logic [SLOTS-1:0] join_valid;
  logic [1:0] join_lane [SLOTS];
  logic [SLOTS-1:0] join_decrement;
  logic [GROUPS-1:0] conflict;
  logic [RANK_BITS-1:0] first_group;
  logic [GROUPS-1:0] allocate;
  logic [SLOTS-1:0] allocate_slot [GROUPS];
  logic [SLOTS-1:0] slot_free;
  logic pop;
  logic [SLOTS-1:0] pop_choice;                 // one-hot
  logic [SLOTS-1:0] popped;
  logic [SLOTS-1:0] remaining;
  logic [SLOTS-1:0] search_mask;
  logic [SLOTS-1:0] next_select;
  delta_t merged_delta [SLOTS][4];

  // Lowest set bit, written as prefix terms so that it maps to a shallow tree
  function automatic logic [SLOTS-1:0] lowest_bit(input logic [SLOTS-1:0] bits);
    for (int k = 0; k < SLOTS; k++)
      lowest_bit[k] = bits[k] && (bits & ((SLOTS'(1) << k) - 1'b1)) == '0;
  endfunction

  // Bits above the one set in a one-hot vector
  function automatic logic [SLOTS-1:0] bits_above(input logic [SLOTS-1:0] select);
    for (int k = 0; k < SLOTS; k++)
      bits_above[k] = (select & ((SLOTS'(1) << k) - 1'b1)) != '0;
  endfunction

  // POP
  // The round-robin choice is made a cycle ahead from the slots waiting then. When it
  // found none, the lowest waiting slot goes instead, so a slot allocated in the last
  // cycle does not leave the read port idle. The search starts above the slot that
  // went last, which bounds every slot's wait to SLOTS pops. Oldest-first order is not kept.
  assign probe_take = probe_valid && !sweep_active && (probe_force || slot_valid == '0);
  assign pop = slot_valid != '0 && !probe_take;
  assign pop_choice = pop_ready ? pop_select : lowest_bit(slot_valid);
  assign popped = pop ? pop_choice : '0;
  assign remaining = slot_valid & ~popped;

  always_comb begin
    if (!pop_ready)
      search_mask = '1;
    else if (pop)
      search_mask = after_select;
    else
      search_mask = after_select | pop_select;
    if ((remaining & search_mask) != '0)
      next_select = lowest_bit(remaining & search_mask);
    else
      next_select = lowest_bit(remaining);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_ready <= 1'b0;
      pop_select <= '0;
      after_select <= '0;
    end else begin
      pop_ready <= remaining != '0;
      pop_select <= next_select;
      after_select <= bits_above(next_select);
    end
  end

  // A slot is reused a cycle after its pop, to keep the pop out of the allocation path
  assign slot_free = ~slot_valid;

  // An event joins the slot of its word, one event per slot and cycle. A new word
  // takes a free slot of the event's own group; two groups with the same new word in
  // one cycle would make two slots for one word, so the later group waits a cycle.
  // The group order rotates every cycle, so no group waits on the others for long.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      rank[g] = RANK_BITS'(g) - first_group;
      for (int k = 0; k < SLOTS; k++)
        hit[g][k] = event_valid[g] && slot_valid[k] && slot_word[k] == event_word[g];
    end
    for (int g = 0; g < GROUPS; g++) begin
      win[g] = hit[g];
      conflict[g] = 1'b0;
      for (int h = 0; h < GROUPS; h++) begin
        if (h != g && rank[h] < rank[g]) begin
          win[g] = win[g] & ~hit[h];
          if (event_valid[h] && event_word[h] == event_word[g])
            conflict[g] = 1'b1;
        end
      end
      merge[g] = win[g] != '0;
      allocate_slot[g] = '0;
      for (int s = SLOTS_PER_GROUP - 1; s >= 0; s--) begin
        if (slot_free[s * GROUPS + g]) begin
          allocate_slot[g] = '0;
          allocate_slot[g][s * GROUPS + g] = 1'b1;
        end
      end
      allocate[g] = event_valid[g] && hit[g] == '0 && !conflict[g] && allocate_slot[g] != '0 && !sweep_active;
      event_accept[g] = !sweep_active && (merge[g] || allocate[g]);
    end
    for (int k = 0; k < SLOTS; k++) begin
      join_valid[k] = 1'b0;
      join_lane[k] = '0;
      join_decrement[k] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        if (win[g][k]) begin
          join_valid[k] = !sweep_active;
          join_lane[k] = event_lane[g];
          join_decrement[k] = event_decrement[g];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int l = 0; l < 4; l++) begin
        merged_delta[k][l] = slot_delta[k][l];
        if (join_valid[k] && join_lane[k] == 2'(l))
          merged_delta[k][l] = join_decrement[k] ? slot_delta[k][l] - delta_t'(1) : slot_delta[k][l] + delta_t'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_group <= '0;
    else
      first_group <= first_group + 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int l = 0; l < 4; l++)
        slot_delta[k][l] <= merged_delta[k][l];
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (allocate[g] && allocate_slot[g][k]) begin
          slot_word[k] <= event_word[g];
          for (int l = 0; l < 4; l++)
            slot_delta[k][l] <= event_lane[g] != 2'(l) ? delta_t'(0) : event_decrement[g] ? delta_t'(-1) : delta_t'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid & ~popped;
      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (allocate[g] && allocate_slot[g][k])
            slot_valid[k] <= 1'b1;
        end
      end
    end
  end

  // READ STAGE
  // The popped slot leaves with its stored deltas. An event that joins it in the same
  // cycle is carried beside them and added on the way to the modify stage, which keeps
  // the merge logic out of the pop multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_probe <= 1'b0;
      a_join <= 1'b0;
    end else begin
      a_valid <= pop || probe_take;
      a_probe <= probe_take;
      a_join <= (popped & join_valid) != '0;
    end
  end

  always_ff @(posedge clk) begin
    a_join_lane <= '0;
    a_join_decrement <= 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (pop_choice[k]) begin
        a_join_lane <= join_lane[k];
        a_join_decrement <= join_decrement[k];
      end
    end
    if (probe_take) begin
      a_word <= probe_word;
      for (int l = 0; l < 4; l++)
        a_delta[l] <= '0;
    end else begin
      a_word <= '0;
      for (int l = 0; l < 4; l++)
        a_delta[l] <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (pop_choice[k]) begin
          a_word <= slot_word[k];
          for (int l = 0; l < 4; l++)
            a_delta[l] <= slot_delta[k][l];
        end
      end
    end
  end

  assign read_enable = a_valid;
  assign read_address = a_word;

  // MODIFY STAGE
  // The macro misses the two writes still in flight when it reads, C and D here,
  // so a read of either word takes that stage's data instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_probe <= 1'b0;
      b_forward_c <= 1'b0;
      b_forward_d <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_probe <= a_probe;
      b_forward_c <= a_valid && b_valid && a_word == b_word;
      b_forward_d <= a_valid && c_valid && a_word == c_word;
    end
  end

  always_ff @(posedge clk) begin
    b_word <= a_word;
    for (int l = 0; l < 4; l++) begin
      if (a_join && a_join_lane == 2'(l))
        b_delta[l] <= a_join_decrement ? a_delta[l] - delta_t'(1) : a_delta[l] + delta_t'(1);
      else
        b_delta[l] <= a_delta[l];
    end
  end

  always_comb begin
    if (b_forward_c)
      base_data = c_data;
    else if (b_forward_d)
      base_data = d_data;
    else
      base_data = read_data;
    for (int l = 0; l < 4; l++) begin
      new_data[16 * l +: 16] = base_data[16 * l +: 16] + 16'(b_delta[l]);
      new_mask[l] = b_delta[l] != '0;
    end
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_probe <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_probe <= b_probe;
    end
  end

  always_ff @(posedge clk) begin
    c_word <= b_word;
    c_data <= new_data;
    c_mask <= new_mask;
    d_data <= c_data;
  end

  // RESET SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 7'd127)
        sweep_active <= 1'b0;
    end
  end

  assign sweep_done = !sweep_active;

  always_comb begin
    if (sweep_active) begin
      write_enable = 1'b1;
      write_address = sweep_address;
      write_data = '0;
      write_mask = '1;
    end else begin
      write_enable = c_valid && c_mask != '0;
      write_address = c_word;
      write_data = c_data;
      for (int l = 0; l < 4; l++)
        write_mask[16 * l +: 16] = {16{c_mask[l]}};
    end
  end

  assign tap_valid = c_valid && (c_probe || c_mask != '0);
  assign tap_probe = c_probe;
  assign tap_word = c_word;
  assign tap_data = c_data;
  assign tap_mask = c_mask;

endmodule
