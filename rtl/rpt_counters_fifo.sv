// Event queue for one group link, sized to the link's credits.
module rpt_counters_fifo
  import rpt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  count_event_t push_event,
  input  logic pop,
  output logic head_valid,
  output count_event_t head_event
);

  localparam int POINTER_BITS = $clog2(EVENT_CREDITS);

  count_event_t entry [EVENT_CREDITS];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0] occupancy;

  assign head_valid = occupancy != '0;
  assign head_event = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_event;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer == POINTER_BITS'(EVENT_CREDITS - 1) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer == POINTER_BITS'(EVENT_CREDITS - 1) ? '0 : read_pointer + 1'b1;
      occupancy <= occupancy + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // Credits bound the queue, so a push into a full queue is a link error.
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!push || pop || occupancy != (POINTER_BITS + 1)'(EVENT_CREDITS))
        else $error("counter event queue overflow");
  end

endmodule
