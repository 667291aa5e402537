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

  localparam int BUFFER_BITS = $clog2(INPUT_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int SLOT_BITS = $clog2(EGRESS_SLOTS + 1);

  // The CRC is linear, so every hash bit is the parity of a fixed set of key bits. Written
  // as masked parities it maps to balanced XOR trees; the bit-serial loop maps to chains.
  function automatic logic [KEY_BITS-1:0] hash_mask(input logic [4:0] index);
    logic [31:0] column;
    for (int i = 0; i < KEY_BITS; i++) begin
      column = key_hash(KEY_BITS'(1) << i);
      hash_mask[i] = column[index];
    end
  endfunction

  // The relational operator maps to a carry chain. Written as a tree of (above, equal)
  // pairs it takes six levels, which is what stage 2 has room for.
  function automatic logic endpoint_above(input logic [47:0] a, input logic [47:0] b);
    logic [63:0] above;
    logic [63:0] equal;
    above = {16'd0, a & ~b};
    equal = {16'hFFFF, ~(a ^ b)};
    for (int width = 64; width > 1; width /= 2) begin
      for (int i = 0; i < width / 2; i++) begin
        above[i] = above[2 * i + 1] || (equal[2 * i + 1] && above[2 * i]);
        equal[i] = equal[2 * i + 1] && equal[2 * i];
      end
    end
    endpoint_above = above[0];
  endfunction

  typedef struct packed {
    logic [KEY_BITS-1:0] key;
    logic [GROUPS-1:0] group;                     // one-hot
    request_op_t op;
    logic [BACKEND_BITS-1:0] backend;
    logic [TAG_BITS-1:0] tag;
    logic [TIME_BITS-1:0] stamp;
  } key_stage_t;

  // PORT TIME AND READY
  logic [TIME_BITS-1:0] port_time;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_time <= '0;
    else
      port_time <= port_time + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= enable;
  end

  // INPUT BUFFER (STAGE 1)
  logic [BUFFER_BITS-1:0] buffer_count;
  logic buffer_full;
  logic buffer_empty;
  logic accept;
  logic take;
  logic [DESCRIPTOR_BITS-1:0] head_data;
  logic [TIME_BITS-1:0] head_stamp;

  assign accept = in_valid && in_ready && !buffer_full;

  rpt_ingress_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .accept(accept),
    .in_data(in_data),
    .in_stamp(port_time),
    .take(take),
    .count(buffer_count),
    .full(buffer_full),
    .empty(buffer_empty),
    .head_data(head_data),
    .head_stamp(head_stamp)
  );

  // PORT CREDITS
  // While ready is low the upstream drops its credits, so the count restarts from the free entries.
  logic [BUFFER_BITS-1:0] credit_owed;
  logic credit_due;

  assign credit_due = in_ready && credit_owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= BUFFER_BITS'(INPUT_DEPTH);
      in_credit <= 1'b0;
    end else begin
      in_credit <= credit_due;
      if (!in_ready)
        credit_owed <= BUFFER_BITS'(INPUT_DEPTH) - buffer_count + BUFFER_BITS'(take);
      else if (take && !credit_due)
        credit_owed <= credit_owed + 1'b1;
      else if (credit_due && !take)
        credit_owed <= credit_owed - 1'b1;
    end
  end

  // CANONICAL KEY AND GROUP (STAGE 2)
  logic [47:0] source;
  logic [47:0] destination;
  logic [1:0] head_class;
  logic [KEY_BITS-1:0] straight_key;
  logic [KEY_BITS-1:0] swapped_key;
  logic [1:0] straight_group;
  logic [1:0] swapped_group;
  logic [GROUPS-1:0] straight_select;             // one-hot
  logic [GROUPS-1:0] swapped_select;              // one-hot
  logic head_swap;
  logic tcp;
  logic flag_syn;
  logic flag_ack;
  logic flag_fin;
  logic flag_rst;
  request_op_t head_op;
  key_stage_t key_stage;
  logic key_valid;
  logic key_advance;
  logic key_clk;
  logic skid_valid;

  assign source = {head_data[SRC_ADDR_LSB +: 32], head_data[SRC_PORT_LSB +: 16]};
  assign destination = {head_data[DST_ADDR_LSB +: 32], head_data[DST_PORT_LSB +: 16]};
  assign head_class = head_data[CLASS_LSB +: 2];
  assign straight_key = {source, destination, head_class};
  assign swapped_key = {destination, source, head_class};

  // Group bits of both endpoint orders, in parallel with the compare
  for (genvar j = 0; j < 2; j++) begin : gen_group_hash
    localparam logic [KEY_BITS-1:0] MASK = hash_mask(5'(2 + j));
    assign straight_group[j] = ^(straight_key & MASK);
    assign swapped_group[j] = ^(swapped_key & MASK);
  end

  assign head_swap = endpoint_above(source, destination);
  assign straight_select = GROUPS'(1) << straight_group;
  assign swapped_select = GROUPS'(1) << swapped_group;

  // Request kind
  assign tcp = head_class == CLASS_TCP;
  assign flag_syn = head_data[SYN_BIT];
  assign flag_ack = head_data[ACK_BIT];
  assign flag_fin = head_data[FIN_BIT];
  assign flag_rst = head_data[RST_BIT];

  always_comb begin
    if (tcp && (flag_fin || flag_rst))
      head_op = OP_CLOSE;
    else if (!RETURN_SIDE && tcp && flag_syn && !flag_ack)
      head_op = OP_OPEN;
    else
      head_op = OP_LOOKUP;
  end

  // Stage 2 moves while the skid register is free, so its enable is a registered signal.
  assign key_advance = !skid_valid || !key_valid;
  assign take = key_advance && !buffer_empty;

  always_ff @(posedge clk) begin
    if (!rst_n)
      key_valid <= 1'b0;
    else if (key_advance)
      key_valid <= !buffer_empty;
  end

  rpt_clock_gate u_key_clock_gate (
    .clk(clk),
    .enable(take),
    .test_en(test_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_stage.key <= head_swap ? swapped_key : straight_key;
    key_stage.group <= head_swap ? swapped_select : straight_select;
    key_stage.op <= head_op;
    key_stage.backend <= RETURN_SIDE ? '0 : head_data[BACKEND_LSB +: BACKEND_BITS];
    key_stage.tag <= head_data[TAG_LSB +: TAG_BITS];
    key_stage.stamp <= head_stamp;
  end

  // HASH (STAGE 3)
  logic [31:0] hash;
  request_t fresh_request;

  for (genvar j = 0; j < 32; j++) begin : gen_hash
    localparam logic [KEY_BITS-1:0] MASK = hash_mask(5'(j));
    assign hash[j] = ^(key_stage.key & MASK);
  end

  always_comb begin
    fresh_request.stamp = key_stage.stamp;
    fresh_request.signature = hash[31:12];
    fresh_request.bucket = hash[11:4];
    fresh_request.bank = hash[1:0];
    fresh_request.op = key_stage.op;
    fresh_request.backend = key_stage.backend;
    fresh_request.tag = key_stage.tag;
  end

  // LAUNCH
  // The credit and slot checks gate only the launch. A request that cannot go moves to the
  // skid register, and stage 2 sees the stall one cycle later through skid_valid.
  request_t skid_request;
  logic [GROUPS-1:0] skid_group;
  logic skid_clk;
  logic candidate_valid;
  request_t candidate;
  logic [GROUPS-1:0] candidate_group;
  logic [GROUPS-1:0] credit_available;
  logic slot_available;
  logic launch;
  logic [GROUPS-1:0] launch_group;

  assign candidate_valid = skid_valid || key_valid;
  assign candidate = skid_valid ? skid_request : fresh_request;
  assign candidate_group = skid_valid ? skid_group : key_stage.group;

  // The candidate group is one-hot, so each group launches on a single AND term.
  assign launch_group = candidate_group & credit_available & {GROUPS{candidate_valid && slot_available}};
  assign launch = launch_group != '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= candidate_valid && !launch;
  end

  rpt_clock_gate u_skid_clock_gate (
    .clk(clk),
    .enable(key_valid && !skid_valid && !launch),
    .test_en(test_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_request <= fresh_request;
    skid_group <= key_stage.group;
  end

  // REQUEST BUS COPIES (STAGE 3)
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= '0;
    else
      request_valid <= launch_group;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_copy
    logic copy_clk;
    request_t copy;

    rpt_clock_gate u_clock_gate (
      .clk(clk),
      .enable(launch_group[g]),
      .test_en(test_en),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy <= candidate;
    end

    assign request[g] = copy;
  end

  // GROUP CREDITS
  logic [CREDIT_BITS-1:0] credit_count [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : gen_credit
    logic [CREDIT_BITS-1:0] credit_next;
    logic credit_kept;

    always_comb begin
      credit_next = credit_count[g];
      if (launch_group[g] && !group_credit[g])
        credit_next = credit_count[g] - 1'b1;
      else if (group_credit[g] && !launch_group[g])
        credit_next = credit_count[g] + 1'b1;
    end

    // Same as credit_next != 0, written so that the launch passes only one gate
    assign credit_kept = group_credit[g] || credit_count[g] > CREDIT_BITS'(1) || (credit_available[g] && !launch_group[g]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[g] <= CREDIT_BITS'(QUEUE_DEPTH);
        credit_available[g] <= 1'b1;
      end else begin
        credit_count[g] <= credit_next;
        credit_available[g] <= credit_kept;
      end
    end

    always @(posedge clk) begin
      if (rst_n) begin
        credit_range_check: assert (credit_count[g] <= CREDIT_BITS'(QUEUE_DEPTH))
          else $error("group %0d credit count %0d out of range", g, credit_count[g]);
        credit_flag_check: assert (credit_available[g] == (credit_count[g] != '0))
          else $error("group %0d credit flag disagrees with the count", g);
      end
    end
  end

  // EGRESS SLOT RESERVATIONS
  logic [SLOT_BITS-1:0] slot_count;
  logic [SLOT_BITS-1:0] slot_next;
  logic slot_kept;

  always_comb begin
    slot_next = slot_count;
    if (launch && !slot_release)
      slot_next = slot_count - 1'b1;
    else if (slot_release && !launch)
      slot_next = slot_count + 1'b1;
  end

  assign slot_kept = slot_release || slot_count > SLOT_BITS'(1) || (slot_available && !launch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= SLOT_BITS'(EGRESS_SLOTS);
      slot_available <= 1'b1;
    end else begin
      slot_count <= slot_next;
      slot_available <= slot_kept;
    end
  end

  // WATERMARK
  // Stamps rise along the pipeline, so the oldest descriptor not yet launched is the first one
  // in order: skid, stage 2, buffer head. With none held, the port time is the earliest
  // stamp still to come. A request launched in this cycle no longer counts, because it
  // travels to the group alongside the watermark.
  logic [TIME_BITS-1:0] after_key;
  logic [TIME_BITS-1:0] after_skid;
  logic [TIME_BITS-1:0] oldest;
  logic [TIME_BITS-1:0] oldest_after_launch;

  assign after_key = buffer_empty ? port_time : head_stamp;
  assign after_skid = key_valid ? key_stage.stamp : after_key;
  assign oldest = skid_valid ? skid_request.stamp : after_skid;
  assign oldest_after_launch = skid_valid ? after_skid : after_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      watermark <= '0;
    else
      watermark <= launch ? oldest_after_launch : oldest;
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      input_overflow_check: assert (!(in_valid && in_ready && buffer_full))
        else $error("descriptor while the input buffer is full");
      slot_range_check: assert (slot_count <= SLOT_BITS'(EGRESS_SLOTS))
        else $error("egress slot count %0d out of range", slot_count);
      slot_flag_check: assert (slot_available == (slot_count != '0))
        else $error("egress slot flag disagrees with the count");
      group_hash_check: assert (!key_valid || key_stage.group == GROUPS'(1) << hash[3:2])
        else $error("group one-hot disagrees with the hash");
    end
  end

endmodule
