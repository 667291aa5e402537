// Ingress input buffer: the oldest descriptor in a head register and the younger ones in a queue behind it.
module rpt_ingress_buffer
  import rpt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic accept,                            // descriptor at the port is taken
  input  logic [DESCRIPTOR_BITS-1:0] in_data,
  input  logic [TIME_BITS-1:0] in_stamp,
  input  logic take,                              // head moves to stage 2

  output logic [$clog2(INPUT_DEPTH + 1)-1:0] count,
  output logic full,
  output logic empty,
  output logic [DESCRIPTOR_BITS-1:0] head_data,
  output logic [TIME_BITS-1:0] head_stamp
);

  localparam int COUNT_BITS = $clog2(INPUT_DEPTH + 1);
  localparam int QUEUE_ENTRIES = INPUT_DEPTH - 1;

  logic [QUEUE_ENTRIES-1:0] write_pointer;        // one-hot
  logic [QUEUE_ENTRIES-1:0] read_pointer;         // one-hot
  logic queue_empty;
  logic head_from_port;
  logic head_from_queue;
  logic [DESCRIPTOR_BITS-1:0] entry_data [QUEUE_ENTRIES];
  logic [TIME_BITS-1:0] entry_stamp [QUEUE_ENTRIES];
  logic [DESCRIPTOR_BITS-1:0] queue_data;
  logic [TIME_BITS-1:0] queue_stamp;
  logic [INPUT_DEPTH-1:0] occupied;               // thermometer, one bit per held descriptor

  // The port valid arrives late in the cycle, so the fill level is kept as a thermometer
  // that moves by one position on a shift rather than through an adder.
  assign count = COUNT_BITS'($countones(occupied));
  assign full = occupied[INPUT_DEPTH-1];
  assign empty = !occupied[0];
  assign queue_empty = !occupied[1];

  // A descriptor goes straight to the head when it is the only one left after this cycle.
  // The queue takes a copy of every descriptor, and the copy of one that went to the
  // head is skipped at once, which keeps the pointers one gate away from the port valid.
  assign head_from_port = accept && queue_empty && (empty || take);
  assign head_from_queue = take && !queue_empty;

  // QUEUE
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : gen_entry
    logic entry_clk;
    logic [DESCRIPTOR_BITS-1:0] data;
    logic [TIME_BITS-1:0] stamp;

    rpt_clock_gate u_clock_gate (
      .clk(clk),
      .enable(accept && write_pointer[i]),
      .test_en(test_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      stamp <= in_stamp;
    end

    assign entry_data[i] = data;
    assign entry_stamp[i] = stamp;
  end

  always_comb begin
    queue_data = '0;
    queue_stamp = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      queue_data |= entry_data[i] & {DESCRIPTOR_BITS{read_pointer[i]}};
      queue_stamp |= entry_stamp[i] & {TIME_BITS{read_pointer[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= QUEUE_ENTRIES'(1);
      read_pointer <= QUEUE_ENTRIES'(1);
      occupied <= '0;
    end else begin
      if (accept)
        write_pointer <= {write_pointer[QUEUE_ENTRIES-2:0], write_pointer[QUEUE_ENTRIES-1]};
      if (head_from_queue || head_from_port)
        read_pointer <= {read_pointer[QUEUE_ENTRIES-2:0], read_pointer[QUEUE_ENTRIES-1]};
      if (accept && !take)
        occupied <= {occupied[INPUT_DEPTH-2:0], 1'b1};
      else if (take && !accept)
        occupied <= {1'b0, occupied[INPUT_DEPTH-1:1]};
    end
  end

  // HEAD
  // The select is a function of the fill level alone. The clock enable decides whether the
  // head loads at all, so the port valid reaches only the gate.
  logic head_clk;

  rpt_clock_gate u_head_clock_gate (
    .clk(clk),
    .enable(head_from_port || head_from_queue),
    .test_en(test_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (queue_empty) begin
      head_data <= in_data;
      head_stamp <= in_stamp;
    end else begin
      head_data <= queue_data;
      head_stamp <= queue_stamp;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      buffer_underflow_check: assert (!(take && empty))
        else $error("take from an empty input buffer");
    end
  end

endmodule
