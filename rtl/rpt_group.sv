// Bank group controller: request queues, ordering, issue to four banks, aging and counter events.
module rpt_group
  import rpt_pkg::*;
#(
  parameter int GROUP = 0,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic [31:0] age_period,
  input  logic age_restart,                       // AGE_PERIOD written

  // REQUESTS FROM THE STATIONS
  input  logic fwd_request_valid,
  input  request_t fwd_request,
  input  logic ret_request_valid,
  input  request_t ret_request,
  input  logic [TIME_BITS-1:0] fwd_watermark,
  input  logic [TIME_BITS-1:0] ret_watermark,

  // CREDIT PULSES, ONE PER ISSUED REQUEST
  output logic fwd_credit,
  output logic ret_credit,

  // RESULTS TO THE EGRESSES
  output logic fwd_result_valid,
  output result_t fwd_result,
  output logic ret_result_valid,
  output result_t ret_result,

  // COUNTER EVENTS
  output logic event_valid,
  output count_event_t count_event,
  input  logic event_credit
);

  localparam int FWD = 0;
  localparam int RET = 1;
  localparam int SLOTS = QUEUE_DEPTH;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int EVENT_DEPTH = 8;
  localparam int EVENT_POINTER_BITS = $clog2(EVENT_DEPTH);
  localparam int EVENT_COUNT_BITS = EVENT_POINTER_BITS + 1;
  localparam int EVENT_CREDIT_BITS = $clog2(EVENT_CREDITS + 1);

  // Index of the bit that holds the arrival order of slots i and k (k < i).
  function automatic int pair_index(input int i, input int k);
    pair_index = i * (i - 1) / 2 + k;
  endfunction

  // ARRIVALS
  logic [1:0] arrive;
  request_t [1:0] arrival;
  logic [BANKS_PER_GROUP-1:0] arrival_bank [2];

  assign arrive = {ret_request_valid, fwd_request_valid};
  assign arrival[FWD] = fwd_request;
  assign arrival[RET] = ret_request;

  for (genvar d = 0; d < 2; d++) begin : gen_arrival_bank
    assign arrival_bank[d] = BANKS_PER_GROUP'(1) << arrival[d].bank;
  end

  // QUEUE SLOTS
  // A request from the station is captured straight into a free slot, which serves as the group
  // input register. The credit loop leaves at least one slot free at the start of that cycle.
  logic [SLOTS-1:0] slot_valid [2];
  logic [TIME_BITS-1:0] slot_stamp [2][SLOTS];
  logic [SIGNATURE_BITS-1:0] slot_signature [2][SLOTS];
  logic [BUCKET_BITS-1:0] slot_bucket [2][SLOTS];
  logic [BANKS_PER_GROUP-1:0] slot_bank [2][SLOTS];
  request_op_t slot_op [2][SLOTS];
  logic [BACKEND_BITS-1:0] slot_backend [2][SLOTS];
  logic [TAG_BITS-1:0] slot_tag [2][SLOTS];
  logic [SLOTS-1:0] slot_same [2][SLOTS];         // slots of the same bank present at arrival
  logic [SLOTS-1:0] arrival_same [2];
  logic [SLOTS-1:0] new_slot [2];
  logic [SLOTS-1:0] grant [2];

  for (genvar d = 0; d < 2; d++) begin : gen_direction
    assign new_slot[d] = {SLOTS{arrive[d]}} & ~slot_valid[d] & (slot_valid[d] + 1'b1);

    for (genvar k = 0; k < SLOTS; k++) begin : gen_same
      assign arrival_same[d][k] = slot_valid[d][k] & (|(arrival_bank[d] & slot_bank[d][k]));
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        slot_valid[d] <= '0;
      else
        slot_valid[d] <= (slot_valid[d] & ~grant[d]) | new_slot[d];
    end

    for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
      logic slot_clk;
      logic [TIME_BITS-1:0] stamp;
      logic [SIGNATURE_BITS-1:0] signature;
      logic [BUCKET_BITS-1:0] bucket;
      logic [BANKS_PER_GROUP-1:0] bank;
      request_op_t op;
      logic [BACKEND_BITS-1:0] backend;
      logic [TAG_BITS-1:0] tag;
      logic [SLOTS-1:0] same;

      rpt_clock_gate u_gate (
        .clk(clk),
        .enable(new_slot[d][i]),
        .test_en(test_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stamp <= arrival[d].stamp;
        signature <= arrival[d].signature;
        bucket <= arrival[d].bucket;
        bank <= arrival_bank[d];
        op <= arrival[d].op;
        backend <= arrival[d].backend;
        tag <= arrival[d].tag;
        same <= arrival_same[d];
      end

      assign slot_stamp[d][i] = stamp;
      assign slot_signature[d][i] = signature;
      assign slot_bucket[d][i] = bucket;
      assign slot_bank[d][i] = bank;
      assign slot_op[d][i] = op;
      assign slot_backend[d][i] = backend;
      assign slot_tag[d][i] = tag;
      assign slot_same[d][i] = same;
    end
  end

  // ORDER WITHIN A DIRECTION
  logic [PAIRS-1:0] slot_order [2];               // arrival order of each slot pair
  logic [SLOTS-1:0] ahead [2][SLOTS];             // bit k of row i set when slot k arrived first

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (k < i)
            ahead[d][i][k] = slot_order[d][pair_index(i, k)];
          else if (k > i)
            ahead[d][i][k] = !slot_order[d][pair_index(k, i)];
          else
            ahead[d][i][k] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (new_slot[d][i] && k < i)
            slot_order[d][pair_index(i, k)] <= 1'b1;
          else if (new_slot[d][i] && k > i)
            slot_order[d][pair_index(k, i)] <= 1'b0;
        end
      end
    end
  end

  // WATERMARKS
  // An arrival is compared with the watermark that the group input stage captures with it. Slots
  // that failed are compared again one per cycle, oldest first, which keeps pace with the issue rate
  // because stamps rise with arrival order.
  logic [SLOTS-1:0] slot_marked [2];              // passed the other direction's watermark
  logic [SLOTS-1:0] unmarked [2];
  logic [SLOTS-1:0] oldest_unmarked [2];
  logic [TIME_BITS-1:0] unmarked_stamp [2];
  logic [1:0] arrival_pass;
  logic [1:0] recheck_pass;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      unmarked[d] = slot_valid[d] & ~slot_marked[d];
      unmarked_stamp[d] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        oldest_unmarked[d][i] = unmarked[d][i] & !(|(unmarked[d] & ahead[d][i]));
        unmarked_stamp[d] = unmarked_stamp[d] | ({TIME_BITS{oldest_unmarked[d][i]}} & slot_stamp[d][i]);
      end
    end
  end

  assign arrival_pass[FWD] = !time_before(ret_watermark, arrival[FWD].stamp);
  assign arrival_pass[RET] = time_before(arrival[RET].stamp, fwd_watermark);
  assign recheck_pass[FWD] = !time_before(ret_watermark, unmarked_stamp[FWD]);
  assign recheck_pass[RET] = time_before(unmarked_stamp[RET], fwd_watermark);

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      slot_marked[d] <= ({SLOTS{arrival_pass[d]}} & new_slot[d])
                      | (~new_slot[d] & (slot_marked[d] | ({SLOTS{recheck_pass[d]}} & oldest_unmarked[d])));
    end
  end

  // ORDER ACROSS DIRECTIONS
  // Each pair gets one stamp compare, made when the later of the two arrives. A forward request
  // waits for an older return request of its bank, a return request for an older or equal forward.
  logic [SLOTS-1:0] cross_waits [2][SLOTS];       // bit k of row i set when slot i waits for slot k opposite
  logic [SLOTS-1:0] other_first [2];              // opposite slot goes before the arrival
  logic [SLOTS-1:0] other_bank [2];               // opposite slot has the arrival's bank
  logic [SLOTS-1:0] row_waits [2];                // row of a new slot
  logic [SLOTS-1:0] column_waits [2];             // column of a new slot in the other direction's rows
  logic pair_ret_first;
  logic pair_bank;

  assign pair_ret_first = time_before(arrival[RET].stamp, arrival[FWD].stamp);
  assign pair_bank = |(arrival_bank[FWD] & arrival_bank[RET]);

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      other_first[FWD][k] = time_before(slot_stamp[RET][k], arrival[FWD].stamp);
      other_first[RET][k] = !time_before(arrival[RET].stamp, slot_stamp[FWD][k]);
      other_bank[FWD][k] = |(arrival_bank[FWD] & slot_bank[RET][k]);
      other_bank[RET][k] = |(arrival_bank[RET] & slot_bank[FWD][k]);
    end
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (new_slot[1-d][k])
          row_waits[d][k] = pair_bank & ((d == FWD) ? pair_ret_first : !pair_ret_first);
        else
          row_waits[d][k] = other_bank[d][k] & other_first[d][k];
        column_waits[d][k] = other_bank[1-d][k] & !other_first[1-d][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (new_slot[d][i])
            cross_waits[d][i][k] <= row_waits[d][k];
          else if (new_slot[1-d][k])
            cross_waits[d][i][k] <= column_waits[d][i];
        end
      end
    end
  end

  // BANK BLOCKING
  // A bank writes a request's update in the first cycle after its compare without a read, and must
  // have written it before the next request's compare ends. A request is therefore not issued to a
  // bank that took an issue in the last cycle and another one in the two cycles before. The group
  // tracks this from its own issues.
  logic [BANKS_PER_GROUP-1:0] bank_reading;       // bank reads a request
  logic [BANKS_PER_GROUP-1:0] bank_comparing;     // bank compares a request
  logic [BANKS_PER_GROUP-1:0] bank_blocked;

  // ISSUE
  logic event_room;
  logic event_drain_room;
  logic [SLOTS-1:0] slot_ready [2];
  logic [BANKS_PER_GROUP-1:0] issue_bank [2];
  logic [BUCKET_BITS-1:0] bank_bucket [BANKS_PER_GROUP];
  logic [1:0] issue;
  logic [1:0] reserve;                            // issue of an open or close

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_ready[d][i] = slot_valid[d][i]
                         & slot_marked[d][i]
                         & !(|(slot_same[d][i] & ahead[d][i] & slot_valid[d]))
                         & !(|(cross_waits[d][i] & slot_valid[1-d]))
                         & ((slot_op[d][i] == OP_LOOKUP) | event_room)
                         & !(|(slot_bank[d][i] & bank_blocked));
      end
    end
  end

  // Oldest ready slot first
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < SLOTS; i++)
        grant[d][i] = slot_ready[d][i] & !(|(slot_ready[d] & ahead[d][i]));
    end
  end

  // A bank gets at most one request a cycle, so its bucket is an OR over the slots of both directions.
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      issue_bank[d] = '0;
      reserve[d] = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        issue_bank[d] = issue_bank[d] | ({BANKS_PER_GROUP{grant[d][i]}} & slot_bank[d][i]);
        reserve[d] = reserve[d] | (grant[d][i] & (slot_op[d][i] != OP_LOOKUP));
      end
      issue[d] = |grant[d];
    end
    for (int b = 0; b < BANKS_PER_GROUP; b++) begin
      bank_bucket[b] = '0;
      for (int d = 0; d < 2; d++) begin
        for (int i = 0; i < SLOTS; i++)
          bank_bucket[b] = bank_bucket[b] | ({BUCKET_BITS{grant[d][i] & slot_bank[d][i][b]}} & slot_bucket[d][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_reading <= '0;
      bank_comparing <= '0;
      bank_blocked <= '0;
    end else begin
      bank_reading <= issue_bank[FWD] | issue_bank[RET];
      bank_comparing <= bank_reading;
      bank_blocked <= (issue_bank[FWD] | issue_bank[RET]) & (bank_reading | bank_comparing);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_credit <= 1'b0;
      ret_credit <= 1'b0;
    end else begin
      fwd_credit <= issue[FWD];
      ret_credit <= issue[RET];
    end
  end

  // ISSUED REQUESTS
  // The rest of a request is taken from its slot in the read cycle, by the registered grant. A slot
  // freed by the issue is written again at the earliest at the end of that cycle.
  logic [SLOTS-1:0] issued_grant [2];
  logic [SIGNATURE_BITS-1:0] read_signature [2];
  logic [1:0] read_op [2];
  logic [BACKEND_BITS-1:0] read_backend [2];
  logic [TAG_BITS-1:0] read_tag [2];
  logic [SIGNATURE_BITS-1:0] issued_signature [2];
  request_op_t issued_op [2];
  logic [BACKEND_BITS-1:0] issued_backend [2];
  logic [TAG_BITS-1:0] issued_tag [2];
  logic [TAG_BITS-1:0] result_tag [2];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (!rst_n)
        issued_grant[d] <= '0;
      else
        issued_grant[d] <= grant[d];
    end
  end

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      read_signature[d] = '0;
      read_op[d] = '0;
      read_backend[d] = '0;
      read_tag[d] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        read_signature[d] = read_signature[d] | ({SIGNATURE_BITS{issued_grant[d][i]}} & slot_signature[d][i]);
        read_op[d] = read_op[d] | ({2{issued_grant[d][i]}} & slot_op[d][i]);
        read_backend[d] = read_backend[d] | ({BACKEND_BITS{issued_grant[d][i]}} & slot_backend[d][i]);
        read_tag[d] = read_tag[d] | ({TAG_BITS{issued_grant[d][i]}} & slot_tag[d][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      issued_signature[d] <= read_signature[d];
      issued_op[d] <= request_op_t'(read_op[d]);
      issued_backend[d] <= read_backend[d];
      issued_tag[d] <= read_tag[d];
      result_tag[d] <= issued_tag[d];
    end
  end

  // BANKS
  logic [BANKS_PER_GROUP-1:0] bank_fwd_valid;
  logic [BANKS_PER_GROUP-1:0] bank_ret_valid;
  logic [BANKS_PER_GROUP-1:0] bank_hit;
  logic [BANKS_PER_GROUP-1:0] bank_new;
  logic [BANKS_PER_GROUP-1:0] bank_full;
  logic [BANKS_PER_GROUP-1:0] bank_closed;
  logic [BACKEND_BITS-1:0] bank_backend [BANKS_PER_GROUP];
  logic [BANKS_PER_GROUP-1:0] bank_event;
  logic [BANKS_PER_GROUP-1:0] evict_valid;
  logic [BACKEND_BITS-1:0] evict_backend [BANKS_PER_GROUP];
  logic [BANKS_PER_GROUP-1:0] evict_take;
  logic age_tick;

  for (genvar b = 0; b < BANKS_PER_GROUP; b++) begin : gen_bank
    rpt_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .fwd_issue(issue_bank[FWD][b]),
      .ret_issue(issue_bank[RET][b]),
      .request_bucket(bank_bucket[b]),
      .fwd_signature(issued_signature[FWD]),
      .fwd_op(issued_op[FWD]),
      .fwd_backend(issued_backend[FWD]),
      .ret_signature(issued_signature[RET]),
      .ret_op(issued_op[RET]),
      .ret_backend(issued_backend[RET]),
      .fwd_result_valid(bank_fwd_valid[b]),
      .ret_result_valid(bank_ret_valid[b]),
      .result_hit(bank_hit[b]),
      .result_new(bank_new[b]),
      .result_full(bank_full[b]),
      .result_closed(bank_closed[b]),
      .result_backend(bank_backend[b]),
      .result_event(bank_event[b]),
      .age_tick(age_tick),
      .age_restart(age_restart),
      .evict_valid(evict_valid[b]),
      .evict_backend(evict_backend[b]),
      .evict_take(evict_take[b])
    );
  end

  // RESULTS
  always_comb begin
    fwd_result = '0;
    ret_result = '0;
    for (int b = 0; b < BANKS_PER_GROUP; b++) begin
      fwd_result.hit = fwd_result.hit | (bank_fwd_valid[b] & bank_hit[b]);
      fwd_result.is_new = fwd_result.is_new | (bank_fwd_valid[b] & bank_new[b]);
      fwd_result.full = fwd_result.full | (bank_fwd_valid[b] & bank_full[b]);
      fwd_result.closed = fwd_result.closed | (bank_fwd_valid[b] & bank_closed[b]);
      fwd_result.backend = fwd_result.backend | ({BACKEND_BITS{bank_fwd_valid[b]}} & bank_backend[b]);
      ret_result.hit = ret_result.hit | (bank_ret_valid[b] & bank_hit[b]);
      ret_result.is_new = ret_result.is_new | (bank_ret_valid[b] & bank_new[b]);
      ret_result.full = ret_result.full | (bank_ret_valid[b] & bank_full[b]);
      ret_result.closed = ret_result.closed | (bank_ret_valid[b] & bank_closed[b]);
      ret_result.backend = ret_result.backend | ({BACKEND_BITS{bank_ret_valid[b]}} & bank_backend[b]);
    end
    fwd_result.tag = result_tag[FWD];
    ret_result.tag = result_tag[RET];
  end

  assign fwd_result_valid = |bank_fwd_valid;
  assign ret_result_valid = |bank_ret_valid;

  // AGING PERIOD
  // A write of AGE_PERIOD restarts the count, and the banks drop a visit that is due but has not read.
  logic [31:0] age_elapsed;

  always_ff @(posedge clk) begin
    if (!rst_n || age_period == '0 || age_restart) begin
      age_elapsed <= '0;
      age_tick <= 1'b0;
    end else if (age_elapsed >= age_period - 1'b1) begin
      age_elapsed <= '0;
      age_tick <= 1'b1;
    end else begin
      age_elapsed <= age_elapsed + 1'b1;
      age_tick <= 1'b0;
    end
  end

  // EVENT RESERVATION
  // An open or close reserves a queue entry when it issues and gives it back at the result if it
  // made no event. Two free entries are kept for the two directions, so evictions, which wait in
  // their banks, only enter with a third one free. The reservations of the last cycle's issues are
  // added to the count one cycle late, which keeps the issue decision off the count's adder.
  logic [EVENT_COUNT_BITS-1:0] event_booked;      // queued plus reserved before the last cycle
  logic [EVENT_COUNT_BITS-1:0] event_committed;   // queued plus reserved
  logic [1:0] reserve_issue;
  logic [1:0] reserve_read;
  logic [1:0] reserve_result;
  logic [2:0] event_write;
  count_event_t [2:0] event_data;
  logic [1:0] release_entry;
  logic drain;
  logic pop;

  assign event_committed = event_booked + EVENT_COUNT_BITS'(reserve_issue[FWD]) + EVENT_COUNT_BITS'(reserve_issue[RET]);

  // Room flags for the next cycle, prepared for zero, one or two reservations in this cycle
  logic [EVENT_COUNT_BITS-1:0] booked_next;
  logic [2:0] room_next;
  logic [2:0] drain_room_next;

  assign booked_next = event_committed + EVENT_COUNT_BITS'(drain)
                     - EVENT_COUNT_BITS'(release_entry[FWD]) - EVENT_COUNT_BITS'(release_entry[RET]) - EVENT_COUNT_BITS'(pop);

  for (genvar n = 0; n < 3; n++) begin : gen_room
    assign room_next[n] = booked_next <= EVENT_COUNT_BITS'(EVENT_DEPTH - 2 - n);
    assign drain_room_next[n] = booked_next <= EVENT_COUNT_BITS'(EVENT_DEPTH - 3 - n);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_room <= 1'b1;
      event_drain_room <= 1'b1;
    end else if (&reserve) begin
      event_room <= room_next[2];
      event_drain_room <= drain_room_next[2];
    end else if (|reserve) begin
      event_room <= room_next[1];
      event_drain_room <= drain_room_next[1];
    end else begin
      event_room <= room_next[0];
      event_drain_room <= drain_room_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_issue <= '0;
      reserve_read <= '0;
      reserve_result <= '0;
    end else begin
      reserve_issue <= reserve;
      reserve_read <= reserve_issue;
      reserve_result <= reserve_read;
    end
  end

  // An entry that a result did not use is released one cycle after the result, which keeps the bank
  // result flags off the room flags.
  always_ff @(posedge clk) begin
    if (!rst_n)
      release_entry <= '0;
    else
      release_entry <= reserve_result & ~event_write[1:0];
  end

  // EVICTION DRAIN
  // The drain works from a registered copy of the banks' eviction flags, cleared for a bank in the
  // cycle after a take from it. A bank's flag only falls by a take, so the copy never shows an
  // eviction that the bank no longer holds.
  logic [1:0] evict_turn;
  logic [BANKS_PER_GROUP-1:0] evict_seen;
  logic [BANKS_PER_GROUP-1:0] evict_pick;

  always_ff @(posedge clk) begin
    if (!rst_n)
      evict_seen <= '0;
    else
      evict_seen <= evict_valid & ~evict_take;
  end

  always_comb begin
    evict_pick = '0;
    for (int offset = BANKS_PER_GROUP - 1; offset >= 0; offset--) begin
      if (evict_seen[2'(evict_turn + offset)])
        evict_pick = BANKS_PER_GROUP'(1) << 2'(evict_turn + offset);
    end
  end

  assign drain = (|evict_seen) & event_drain_room;
  assign evict_take = {BANKS_PER_GROUP{drain}} & evict_pick;
  assign event_write = {drain, |(bank_ret_valid & bank_event), |(bank_fwd_valid & bank_event)};

  logic [BACKEND_BITS-1:0] evict_pick_backend;

  always_comb begin
    evict_pick_backend = '0;
    for (int b = 0; b < BANKS_PER_GROUP; b++)
      evict_pick_backend = evict_pick_backend | ({BACKEND_BITS{evict_pick[b]}} & evict_backend[b]);
  end

  assign event_data[FWD] = {1'b0, fwd_result.closed, fwd_result.backend};
  assign event_data[RET] = {1'b0, ret_result.closed, ret_result.backend};
  assign event_data[2] = {1'b1, 1'b1, evict_pick_backend};

  always_ff @(posedge clk) begin
    if (!rst_n)
      evict_turn <= '0;
    else if (drain) begin
      for (int b = 0; b < BANKS_PER_GROUP; b++) begin
        if (evict_pick[b])
          evict_turn <= 2'(b + 1);
      end
    end
  end

  // EVENT QUEUE
  count_event_t [EVENT_DEPTH-1:0] event_queue;
  logic [EVENT_POINTER_BITS-1:0] write_pointer;
  logic [EVENT_POINTER_BITS-1:0] read_pointer;
  logic [EVENT_COUNT_BITS-1:0] event_count;
  logic [EVENT_CREDIT_BITS-1:0] event_credits;
  logic [EVENT_POINTER_BITS-1:0] write_position [3];
  logic [1:0] write_total;

  assign write_position[0] = write_pointer;
  assign write_position[1] = write_pointer + EVENT_POINTER_BITS'(event_write[0]);
  assign write_position[2] = write_pointer + EVENT_POINTER_BITS'(event_write[0]) + EVENT_POINTER_BITS'(event_write[1]);
  assign write_total = 2'(event_write[0]) + 2'(event_write[1]) + 2'(event_write[2]);
  assign pop = (event_count != '0) & (event_credits != '0);

  for (genvar e = 0; e < EVENT_DEPTH; e++) begin : gen_event_entry
    logic [2:0] entry_write;
    logic entry_clk;
    count_event_t entry;

    for (genvar s = 0; s < 3; s++) begin : gen_source
      assign entry_write[s] = event_write[s] & (write_position[s] == EVENT_POINTER_BITS'(e));
    end

    rpt_clock_gate u_gate (
      .clk(clk),
      .enable(|entry_write),
      .test_en(test_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= ({$bits(count_event_t){entry_write[0]}} & event_data[0])
             | ({$bits(count_event_t){entry_write[1]}} & event_data[1])
             | ({$bits(count_event_t){entry_write[2]}} & event_data[2]);
    end

    assign event_queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      event_count <= '0;
      event_booked <= '0;
      event_credits <= EVENT_CREDIT_BITS'(EVENT_CREDITS);
      event_valid <= 1'b0;
      count_event <= '0;
    end else begin
      write_pointer <= write_pointer + EVENT_POINTER_BITS'(write_total);
      read_pointer <= read_pointer + EVENT_POINTER_BITS'(pop);
      event_count <= event_count + EVENT_COUNT_BITS'(write_total) - EVENT_COUNT_BITS'(pop);
      event_booked <= booked_next;
      event_credits <= event_credits - EVENT_CREDIT_BITS'(pop) + EVENT_CREDIT_BITS'(event_credit);
      event_valid <= pop;
      if (pop)
        count_event <= event_queue[read_pointer];
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  int fwd_outstanding;
  int ret_outstanding;

  always @(posedge clk) begin
    if (!rst_n) begin
      fwd_outstanding <= 0;
      ret_outstanding <= 0;
    end else begin
      fwd_outstanding <= fwd_outstanding + int'(fwd_request_valid) - int'(fwd_credit);
      ret_outstanding <= ret_outstanding + int'(ret_request_valid) - int'(ret_credit);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      a_fwd_single_issue: assert ($onehot0(grant[FWD]))
        else $error("group %0d: forward issued %0d requests in one cycle", GROUP, $countones(grant[FWD]));
      a_ret_single_issue: assert ($onehot0(grant[RET]))
        else $error("group %0d: return issued %0d requests in one cycle", GROUP, $countones(grant[RET]));
      a_bank_single_read: assert (!(|(issue_bank[FWD] & issue_bank[RET])))
        else $error("group %0d: both directions issued to bank mask %b", GROUP, issue_bank[FWD] & issue_bank[RET]);
      a_bank_busy: assert (!(|((issue_bank[FWD] | issue_bank[RET]) & bank_blocked)))
        else $error("group %0d: request issued to a blocked bank", GROUP);
      a_fwd_slot_free: assert (!arrive[FWD] || !(&slot_valid[FWD]))
        else $error("group %0d: forward request arrived with every slot in use", GROUP);
      a_ret_slot_free: assert (!arrive[RET] || !(&slot_valid[RET]))
        else $error("group %0d: return request arrived with every slot in use", GROUP);
      a_fwd_credit_bound: assert (fwd_outstanding >= 0 && fwd_outstanding <= QUEUE_DEPTH)
        else $error("group %0d: %0d forward credits outstanding", GROUP, fwd_outstanding);
      a_ret_credit_bound: assert (ret_outstanding >= 0 && ret_outstanding <= QUEUE_DEPTH)
        else $error("group %0d: %0d return credits outstanding", GROUP, ret_outstanding);
      a_event_queue_bound: assert (int'(event_committed) <= EVENT_DEPTH && event_count <= event_committed)
        else $error("group %0d: event queue holds %0d of %0d committed", GROUP, event_count, event_committed);
      a_event_room: assert (event_room == (event_committed <= EVENT_COUNT_BITS'(EVENT_DEPTH - 2))
                            && event_drain_room == (event_committed <= EVENT_COUNT_BITS'(EVENT_DEPTH - 3)))
        else $error("group %0d: event room flags disagree with %0d committed", GROUP, event_committed);
      a_evict_seen: assert (!(|(evict_seen & ~evict_valid)))
        else $error("group %0d: eviction flag copy %b ahead of banks %b", GROUP, evict_seen, evict_valid);
      a_event_credit_bound: assert (int'(event_credits) <= EVENT_CREDITS)
        else $error("group %0d: %0d event credits held", GROUP, event_credits);
    end
  end
`endif

endmodule
