// Core start-up sequence: table sweep, configuration, clear word, then ready.
module rpt_init
  import rpt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic config_request,                    // level until config_done
  input  logic config_done,
  output logic clear_request,                     // level until clear_sent
  input  logic clear_sent,
  output logic enable
);

  // Every sweep starts in the same cycle as this counter. The margin covers the
  // last write of the bank sweep, which may land a few cycles after its last step.
  localparam int SWEEP_MARGIN = 8;
  localparam int SWEEP_WAIT = SWEEP_CYCLES + SWEEP_MARGIN;
  localparam int WAIT_BITS = $clog2(SWEEP_WAIT + 1);

  logic [WAIT_BITS-1:0] wait_count;
  logic sweeping;

  // SWEEP WAIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      sweeping <= 1'b1;
    end else if (sweeping) begin
      wait_count <= wait_count + 1'b1;
      if (wait_count == WAIT_BITS'(SWEEP_WAIT - 1))
        sweeping <= 1'b0;
    end
  end

  // CONFIGURATION, CLEAR WORD, READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_request <= 1'b0;
      clear_request <= 1'b0;
      enable <= 1'b0;
    end else begin
      if (sweeping && wait_count == WAIT_BITS'(SWEEP_WAIT - 1))
        config_request <= 1'b1;
      if (config_request && config_done) begin
        config_request <= 1'b0;
        clear_request <= 1'b1;
      end
      if (clear_request && clear_sent) begin
        clear_request <= 1'b0;
        enable <= 1'b1;
      end
    end
  end

endmodule
