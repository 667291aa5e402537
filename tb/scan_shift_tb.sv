module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // A pseudo-random pattern is shifted into every chain with scan_en high and both clocks at 10 ns. The
  // chain list (+chains=FILE, one line per chain: index, flops, inverting) comes from the netlist trace.
  // Once a chain is full, each scan_out bit must equal the scan_in bit of exactly that many cycles
  // before, inverted when the chain inverts, for PATTERN_CYCLES cycles.
  localparam int CHAINS = 16;
  localparam int PATTERN_CYCLES = 300;
  localparam int MAX_LENGTH = 4096;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic fwd_in_valid;
  logic [127:0] fwd_in_data;
  logic fwd_in_credit;
  logic fwd_in_ready;
  logic fwd_res_valid;
  logic [28:0] fwd_res_data;
  logic ret_in_valid;
  logic [127:0] ret_in_data;
  logic ret_in_credit;
  logic ret_in_ready;
  logic ret_sts_valid;
  logic [29:0] ret_sts_data;
  logic cnt_valid;
  logic [31:0] cnt_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rpt_tracker dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .fwd_in_valid(fwd_in_valid),
    .fwd_in_data(fwd_in_data),
    .fwd_in_credit(fwd_in_credit),
    .fwd_in_ready(fwd_in_ready),
    .fwd_res_valid(fwd_res_valid),
    .fwd_res_data(fwd_res_data),
    .ret_in_valid(ret_in_valid),
    .ret_in_data(ret_in_data),
    .ret_in_credit(ret_in_credit),
    .ret_in_ready(ret_in_ready),
    .ret_sts_valid(ret_sts_valid),
    .ret_sts_data(ret_sts_data),
    .cnt_valid(cnt_valid),
    .cnt_data(cnt_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    forever begin
      #5.0;
      clk = ~clk;
      pclk = ~pclk;
    end
  end

  // CHAIN LIST
  int lengths [CHAINS];
  bit inverting [CHAINS];
  int shortest;
  int longest;

  task automatic read_chains();
    string name;
    int file;
    int index;
    int length;
    int inverts;
    if (!$value$plusargs("chains=%s", name)) begin
      $display("FAIL scan shift: no chain list given (+chains=FILE)");
      $finish;
    end
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("FAIL scan shift: cannot read %s", name);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      lengths[chain] = -1;
    while ($fscanf(file, "%d %d %d", index, length, inverts) == 3) begin
      if (index < 0 || index >= CHAINS || length < 1 || length > MAX_LENGTH) begin
        $display("FAIL scan shift: bad line in %s: %0d %0d %0d", name, index, length, inverts);
        $finish;
      end
      lengths[index] = length;
      inverting[index] = inverts != 0;
    end
    $fclose(file);
    shortest = MAX_LENGTH;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 0) begin
        $display("FAIL scan shift: chain %0d is missing from %s", chain, name);
        $finish;
      end
      if (lengths[chain] < shortest)
        shortest = lengths[chain];
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
  endtask

  // SHIFT
  // scan_in changes and scan_out is sampled on the falling edge, half a cycle from the shift edge.
  logic [CHAINS-1:0] history [MAX_LENGTH + PATTERN_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int matched [CHAINS];
  int errors [CHAINS];
  int failed_chains;

  function automatic logic [31:0] lfsr_next(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    fwd_in_valid = 1'b0;
    fwd_in_data = '0;
    ret_in_valid = 1'b0;
    ret_in_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b1;
    scan_in = '0;
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5679 + 32'h0101_0101 * chain;
      matched[chain] = 0;
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle < longest + PATTERN_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] && cycle < lengths[chain] + PATTERN_CYCLES) begin
          if (scan_out[chain] === (history[cycle - lengths[chain]][chain] ^ inverting[chain])) begin
            matched[chain]++;
          end else begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("scan shift: chain %0d gives %b at cycle %0d, expected %b", chain, scan_out[chain], cycle,
                       history[cycle - lengths[chain]][chain] ^ inverting[chain]);
          end
        end
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      history[cycle] = scan_in;
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || matched[chain] != PATTERN_CYCLES) begin
        failed_chains++;
        $display("scan shift: chain %0d of %0d flops: %0d of %0d bits wrong", chain, lengths[chain], errors[chain],
                 PATTERN_CYCLES);
      end
    end
    if (failed_chains == 0)
      $display("PASS scan shift: %0d chains, %0d to %0d flops, %0d pattern bits each arrived", CHAINS,
               shortest, longest, PATTERN_CYCLES);
    else
      $display("FAIL scan shift: %0d of %0d chains do not shift", failed_chains, CHAINS);
    $finish;
  end

endmodule

// SCAN FLOPS WITH OUTPUT DELAY
// The netlist is simulated without delays, so a flop whose clock passes more tree buffers than its
// neighbour's would take the neighbour's new value. These wrappers around the kit's models give QN 10 ps,
// which is later than any number of zero-delay clock buffers. The flow's netlist is renamed to use them.
module SDFHx1_shift (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx1_ASAP7_75t_R flop (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = cell_qn;
endmodule

module SDFHx2_shift (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx2_ASAP7_75t_R flop (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = cell_qn;
endmodule

module SDFHx3_shift (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx3_ASAP7_75t_R flop (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = cell_qn;
endmodule

module SDFHx4_shift (output QN, input D, input SE, input SI, input CLK);
  wire cell_qn;
  SDFHx4_ASAP7_75t_R flop (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = cell_qn;
endmodule
