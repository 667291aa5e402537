// Event queue for one group link, sized to the link's credits, with a head register and a spare register.
module rpt_counters_fifo
  import rpt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  count_event_t push_event,
  input  logic accept,                            // a pipeline takes the head event
  output logic head_valid,
  output count_event_t head_event,
  output logic released                           // an entry left the queue
);

  localparam int POINTER_BITS = $clog2(EVENT_CREDITS);

  count_event_t entry [EVENT_CREDITS];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0] occupancy;
  logic pop;
  count_event_t queue_head;

  // HEAD AND SPARE
  // The queue pops on registered state alone, whenever the spare register is empty, so
  // the accept decision of the pipelines never reaches the pointers. A freed head
  // reloads from the spare first. The accept only selects the head's next value, and
  // the spare loads on every pop, because its data matters only while it is valid.
  logic spare_valid;
  count_event_t spare_event;
  logic head_free;

  assign pop = occupancy != '0 && !spare_valid;
  assign released = pop;
  assign queue_head = entry[read_pointer];
  assign head_free = !head_valid || accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= spare_valid || pop;
      spare_valid <= 1'b0;
    end else if (pop) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free)
      head_event <= spare_valid ? spare_event : queue_head;
    if (pop)
      spare_event <= queue_head;
  end

  // QUEUE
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
