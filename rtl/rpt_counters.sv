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

  logic [GROUPS-1:0] head_valid;
  count_event_t [GROUPS-1:0] head_event;
  logic [GROUPS-1:0] accept;
  logic [GROUPS-1:0] released;
  logic [1:0] sweep_done;
  logic [1:0][GROUPS-1:0] macro_event_valid;
  logic [GROUPS-1:0][6:0] event_word;
  logic [GROUPS-1:0][1:0] event_lane;
  logic [GROUPS-1:0] event_decrement;
  logic [1:0][GROUPS-1:0] event_accept;
  logic [GROUPS-1:0] eviction_pushed;
  logic [2:0] eviction_count;

  logic [1:0] probe_valid;
  logic [6:0] probe_word;
  logic probe_force;
  logic [1:0] probe_take;

  logic [1:0] read_enable;
  logic [1:0][6:0] read_address;
  logic [1:0][63:0] read_data;
  logic [1:0] write_enable;
  logic [1:0][6:0] write_address;
  logic [1:0][63:0] write_data;
  logic [1:0][63:0] write_mask;

  logic [1:0] tap_valid;
  logic [1:0] tap_probe;
  logic [1:0][6:0] tap_word;
  logic [1:0][63:0] tap_data;
  logic [1:0][3:0] tap_mask;

  // EVENT QUEUES
  for (genvar g = 0; g < GROUPS; g++) begin : gen_queue
    rpt_counters_fifo u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .push(event_valid[g]),
      .push_event(count_event[g]),
      .accept(accept[g]),
      .head_valid(head_valid[g]),
      .head_event(head_event[g]),
      .released(released[g])
    );

    assign macro_event_valid[0][g] = head_valid[g] && !head_event[g].backend[0];
    assign macro_event_valid[1][g] = head_valid[g] && head_event[g].backend[0];
    assign event_word[g] = head_event[g].backend[9:3];
    assign event_lane[g] = head_event[g].backend[2:1];
    assign event_decrement[g] = head_event[g].decrement;
    assign accept[g] = event_accept[0][g] || event_accept[1][g];
  end

  // CREDITS AND EVICTION COUNT
  // Evictions are counted as they arrive, a register stage ahead of the sum.
  always_comb begin
    eviction_count = '0;
    for (int g = 0; g < GROUPS; g++)
      eviction_count = eviction_count + 3'(eviction_pushed[g]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_credit <= '0;
      eviction_pushed <= '0;
      evictions <= '0;
    end else begin
      event_credit <= released;
      for (int g = 0; g < GROUPS; g++)
        eviction_pushed[g] <= event_valid[g] && count_event[g].evict;
      evictions <= eviction_count;
    end
  end

  // COUNTER PIPELINES AND MACROS
  for (genvar m = 0; m < 2; m++) begin : gen_pipeline
    rpt_counters_pipeline u_pipeline (
      .clk(clk),
      .rst_n(rst_n),
      .sweep_done(sweep_done[m]),
      .event_valid(macro_event_valid[m]),
      .event_word(event_word),
      .event_lane(event_lane),
      .event_decrement(event_decrement),
      .event_accept(event_accept[m]),
      .probe_valid(probe_valid[m]),
      .probe_word(probe_word),
      .probe_force(probe_force),
      .probe_take(probe_take[m]),
      .read_enable(read_enable[m]),
      .read_address(read_address[m]),
      .read_data(read_data[m]),
      .write_enable(write_enable[m]),
      .write_address(write_address[m]),
      .write_data(write_data[m]),
      .write_mask(write_mask[m]),
      .tap_valid(tap_valid[m]),
      .tap_probe(tap_probe[m]),
      .tap_word(tap_word[m]),
      .tap_data(tap_data[m]),
      .tap_mask(tap_mask[m])
    );
  end

  rpt_counter_ram u_ram0 (
    .clk(clk),
    .test_en(test_en),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(read_data[0]),
    .write_enable(write_enable[0]),
    .write_address(write_address[0]),
    .write_data(write_data[0]),
    .write_mask(write_mask[0])
  );

  rpt_counter_ram u_ram1 (
    .clk(clk),
    .test_en(test_en),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(read_data[1]),
    .write_enable(write_enable[1]),
    .write_address(write_address[1]),
    .write_data(write_data[1]),
    .write_mask(write_mask[1])
  );

  // UPDATE STREAM
  rpt_counters_stream u_stream (
    .clk(clk),
    .rst_n(rst_n),
    .sweep_done(sweep_done == 2'b11),
    .tap_valid(tap_valid),
    .tap_probe(tap_probe),
    .tap_word(tap_word),
    .tap_data(tap_data),
    .tap_mask(tap_mask),
    .probe_valid(probe_valid),
    .probe_word(probe_word),
    .probe_force(probe_force),
    .probe_take(probe_take),
    .clear_request(clear_request),
    .clear_sent(clear_sent),
    .cnt_valid(cnt_valid),
    .cnt_data(cnt_data)
  );

endmodule
