// Counter update stream from dirty backends, pipeline writes and probe reads, with the clear word.
module rpt_counters_stream
  import rpt_pkg::*;
#(
  parameter int FORCE_WAIT = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic sweep_done,

  // WORDS FROM THE TWO PIPELINES
  input  logic [1:0] tap_valid,
  input  logic [1:0] tap_probe,
  input  logic [1:0][6:0] tap_word,
  input  logic [1:0][63:0] tap_data,
  input  logic [1:0][3:0] tap_mask,

  // PROBE READS
  output logic [1:0] probe_valid,
  output logic [6:0] probe_word,
  output logic probe_force,
  input  logic [1:0] probe_take,

  // CLEAR WORD
  input  logic clear_request,
  output logic clear_sent,

  output logic cnt_valid,
  output logic [31:0] cnt_data
);

  localparam int WAIT_BITS = $clog2(FORCE_WAIT);

  // Indexed by {word, macro}, one bit per lane; backend b is macro b[0], word b[9:3], lane b[2:1].
  logic [3:0] dirty [256];
  logic cleared;

  // Word being sent from a pipeline write
  logic [3:0] held_pending;
  logic held_macro;
  logic [6:0] held_word;
  logic [63:0] held_data;
  logic tap_turn;

  // Word being sent from a probe read
  logic [3:0] probed_pending;
  logic probed_macro;
  logic [6:0] probed_word;
  logic [63:0] probed_data;
  logic probe_request;
  logic probe_outstanding;
  logic [7:0] scan_position;
  logic [WAIT_BITS-1:0] wait_count;

  logic send_probed;
  logic send_held;
  logic [1:0] send_lane;
  logic send_macro;
  logic [6:0] send_word;
  logic [15:0] send_count;
  logic [3:0] held_after;
  logic [3:0] probed_after;
  logic clear_word;
  logic [1:0] fill_ready;
  logic fill_select;
  logic fill;
  logic [1:0][3:0] fill_lanes;
  logic [3:0] written_lanes [2];
  logic [1:0] probe_arrival;
  logic probe_macro;
  logic [3:0] probe_lanes;
  logic scan_idle;
  logic scan_dirty;
  logic scan_moved;
  logic [7:0] scan_ahead;
  logic lookup_here;
  logic lookup_ahead;

  function automatic logic [1:0] lowest_lane(input logic [3:0] lanes);
    lowest_lane = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (lanes[l])
        lowest_lane = 2'(l);
    end
  endfunction

  // SEND
  // The probed word goes first, so that a word found by the scan is never held back by writes.
  assign clear_word = clear_request && !cleared && sweep_done;
  assign send_probed = cleared && probed_pending != '0;
  assign send_held = cleared && !send_probed && held_pending != '0;
  assign send_lane = send_probed ? lowest_lane(probed_pending) : lowest_lane(held_pending);
  assign send_macro = send_probed ? probed_macro : held_macro;
  assign send_word = send_probed ? probed_word : held_word;
  assign send_count = send_probed ? probed_data[16 * send_lane +: 16] : held_data[16 * send_lane +: 16];
  assign held_after = send_held ? held_pending & ~(4'b0001 << send_lane) : held_pending;
  assign probed_after = send_probed ? probed_pending & ~(4'b0001 << send_lane) : probed_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= 1'b0;
      clear_sent <= 1'b0;
      cnt_valid <= 1'b0;
      cnt_data <= '0;
    end else begin
      clear_sent <= clear_word;
      if (clear_word)
        cleared <= 1'b1;
      cnt_valid <= clear_word || send_probed || send_held;
      if (clear_word)
        cnt_data <= 32'(1) << STREAM_CLEAR_BIT;
      else if (send_probed || send_held)
        cnt_data <= {6'd0, send_count, send_word, send_lane, send_macro};
    end
  end

  // DIRTY BACKENDS
  always_comb begin
    for (int m = 0; m < 2; m++)
      written_lanes[m] = tap_valid[m] && !tap_probe[m] ? tap_mask[m] : 4'b0000;
  end

  // A write in the cycle of a send keeps the backend dirty, because the count just
  // sent may be older than the written one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 256; p++)
        dirty[p] <= '0;
    end else begin
      if (send_probed || send_held)
        dirty[{send_word, send_macro}][send_lane] <= 1'b0;
      for (int m = 0; m < 2; m++) begin
        for (int l = 0; l < 4; l++) begin
          if (written_lanes[m][l])
            dirty[{tap_word[m], 1'(m)}][l] <= 1'b1;
        end
      end
    end
  end

  // Lanes of a word that are dirty after this cycle, less those the other source still sends
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      fill_lanes[m] = dirty[{tap_word[m], 1'(m)}] | (tap_probe[m] ? 4'b0000 : tap_mask[m]);
      if ((send_probed || send_held) && send_macro == 1'(m) && send_word == tap_word[m])
        fill_lanes[m] = fill_lanes[m] & ~((4'b0001 << send_lane) & ~(tap_probe[m] ? 4'b0000 : tap_mask[m]));
    end
  end

  // WORD FROM A PIPELINE WRITE
  assign fill_ready = tap_valid & ~tap_probe;
  assign fill_select = fill_ready[1] && (!fill_ready[0] || tap_turn);
  assign fill = held_after == '0 && fill_ready != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_pending <= '0;
      tap_turn <= 1'b0;
    end else if (fill) begin
      held_pending <= fill_lanes[fill_select] & ~(probed_macro == fill_select && probed_word == tap_word[fill_select] ? probed_after : 4'b0000);
      tap_turn <= !fill_select;
    end else begin
      held_pending <= held_after;
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      held_macro <= fill_select;
      held_word <= tap_word[fill_select];
      held_data <= tap_data[fill_select];
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (tap_valid[m] && held_macro == 1'(m) && held_word == tap_word[m])
          held_data <= tap_data[m];
      end
    end
  end

  // WORD FROM A PROBE READ
  assign probe_arrival = tap_valid & tap_probe;
  assign probe_macro = probe_arrival[1];
  assign probe_lanes = fill_lanes[probe_macro] & ~(held_macro == probe_macro && held_word == tap_word[probe_macro] ? held_after : 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n)
      probed_pending <= '0;
    else if (probe_arrival != '0)
      probed_pending <= probe_lanes;
    else
      probed_pending <= probed_after;
  end

  always_ff @(posedge clk) begin
    if (probe_arrival != '0) begin
      probed_macro <= probe_macro;
      probed_word <= tap_word[probe_macro];
      probed_data <= tap_data[probe_macro];
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (tap_valid[m] && probed_macro == 1'(m) && probed_word == tap_word[m])
          probed_data <= tap_data[m];
      end
    end
  end

  // SCAN
  // One probe at a time, requested only when the probed word has been sent. A probe
  // uses a read cycle that no event wants, or takes one after FORCE_WAIT cycles.
  assign scan_idle = cleared && !probe_outstanding && probed_pending == '0;

  // The scan position either stays or moves on by one, so the dirty bits of both are
  // looked up a cycle early, with that cycle's writes added. A send in that cycle can
  // leave a position looking dirty that is clean by now, which costs one probe that
  // sends nothing.
  assign scan_ahead = scan_position + 1'b1;
  assign scan_dirty = scan_moved ? lookup_ahead : lookup_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_here <= 1'b0;
      lookup_ahead <= 1'b0;
    end else begin
      lookup_here <= dirty[scan_position] != '0;
      lookup_ahead <= dirty[scan_ahead] != '0;
      for (int m = 0; m < 2; m++) begin
        if (written_lanes[m] != '0 && {tap_word[m], 1'(m)} == scan_position)
          lookup_here <= 1'b1;
        if (written_lanes[m] != '0 && {tap_word[m], 1'(m)} == scan_ahead)
          lookup_ahead <= 1'b1;
      end
    end
  end

  assign probe_word = scan_position[7:1];

  // The force flag is kept as a register beside the count, so the pipelines see no compare.
  always_ff @(posedge clk) begin
    if (!rst_n)
      probe_force <= 1'b0;
    else if ((probe_request && probe_take != '0) || (scan_idle && !scan_dirty))
      probe_force <= 1'b0;
    else if (scan_idle && probe_request && !probe_force)
      probe_force <= wait_count == WAIT_BITS'(FORCE_WAIT - 2);
  end

  assign probe_valid = {probe_request && scan_position[0], probe_request && !scan_position[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_request <= 1'b0;
      probe_outstanding <= 1'b0;
      scan_position <= '0;
      scan_moved <= 1'b0;
      wait_count <= '0;
    end else begin
      scan_moved <= 1'b0;
      if (probe_arrival != '0)
        probe_outstanding <= 1'b0;
      if (probe_request && probe_take != '0) begin
        probe_request <= 1'b0;
        probe_outstanding <= 1'b1;
        scan_position <= scan_ahead;
        scan_moved <= 1'b1;
        wait_count <= '0;
      end else if (scan_idle && !scan_dirty) begin
        probe_request <= 1'b0;
        scan_position <= scan_ahead;
        scan_moved <= 1'b1;
        wait_count <= '0;
      end else if (scan_idle) begin
        probe_request <= 1'b1;
        if (probe_request && !probe_force)
          wait_count <= wait_count + 1'b1;
      end
    end
  end

endmodule
