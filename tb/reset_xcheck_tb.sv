module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Both resets are held for 12 pclk cycles (144 clk cycles) with both clocks running. Every control
  // output must be 0 or 1 from the first clk edge after rst_n rises to the end, and each data output
  // whenever its valid or pready is high.
  localparam int RESET_PCLK_CYCLES = 12;
  localparam int READY_LIMIT = 1000;
  localparam int RESULT_LIMIT = 20;
  localparam int TAIL_CYCLES = 200;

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
    forever #0.41665 clk = ~clk;
  end

  // The APB clock starts at an odd phase so that its edges drift against the core clock.
  initial begin
    pclk = 1'b0;
    #3.1;
    forever #5.0 pclk = ~pclk;
  end

  // OUTPUT CHECK
  // Outputs are sampled on the falling clk edge, half a cycle after they change.
  int cycle;
  int checked_cycles;
  int errors;
  bit checking;
  int forward_results;
  int return_results;
  int counter_words;

  task automatic expect_known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10)
        $display("reset X check: %s is unknown at clk cycle %0d after reset", name, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      checked_cycles++;
      expect_known("fwd_in_credit", fwd_in_credit);
      expect_known("fwd_in_ready", fwd_in_ready);
      expect_known("fwd_res_valid", fwd_res_valid);
      expect_known("ret_in_credit", ret_in_credit);
      expect_known("ret_in_ready", ret_in_ready);
      expect_known("ret_sts_valid", ret_sts_valid);
      expect_known("cnt_valid", cnt_valid);
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      if (fwd_res_valid === 1'b1) begin
        expect_known("fwd_res_data", fwd_res_data);
        forward_results++;
      end
      if (ret_sts_valid === 1'b1) begin
        expect_known("ret_sts_data", ret_sts_data);
        return_results++;
      end
      if (cnt_valid === 1'b1) begin
        expect_known("cnt_data", cnt_data);
        counter_words++;
      end
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b0)
        expect_known("apb_prdata", apb_prdata);
    end
  end

  // APB MASTER
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits <= 64) begin
      @(negedge pclk);
      waits++;
    end
    if (waits > 64) begin
      errors++;
      $display("reset X check: APB access to %03h got no pready in 64 pclk cycles", address);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // DESCRIPTORS
  // One TCP SYN from 10.0.0.1:1000 to 10.0.0.2:80, forward with backend 5 and tag 1; the return
  // descriptor is the same flow from the other end with tag 2.
  function automatic logic [127:0] descriptor(input logic [31:0] source, input logic [15:0] source_port,
                                              input logic [31:0] destination, input logic [15:0] destination_port,
                                              input logic [15:0] tag);
    logic [127:0] value;
    value = '0;
    value[31:0] = source;
    value[63:32] = destination;
    value[79:64] = source_port;
    value[95:80] = destination_port;
    value[98] = 1'b1;
    value[111:102] = 10'd5;
    value[127:112] = tag;
    return value;
  endfunction

  task automatic wait_credit(input bit forward);
    int waits;
    waits = 0;
    while ((forward ? fwd_in_credit : ret_in_credit) !== 1'b1 && waits < RESULT_LIMIT) begin
      @(negedge clk);
      waits++;
    end
    if (waits == RESULT_LIMIT) begin
      errors++;
      $display("reset X check: no %s credit after ready", forward ? "forward" : "return");
    end
  endtask

  // SEQUENCE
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
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    checked_cycles = 0;
    errors = 0;
    forward_results = 0;
    return_results = 0;
    counter_words = 0;

    repeat (RESET_PCLK_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // ready, after the init sweep, the configuration and the clear word
    while (!(fwd_in_ready === 1'b1 && ret_in_ready === 1'b1) && cycle < READY_LIMIT)
      @(negedge clk);
    if (cycle >= READY_LIMIT) begin
      errors++;
      $display("reset X check: ready did not rise within %0d clk cycles", READY_LIMIT);
    end
    $display("reset X check: ready at clk cycle %0d after reset", cycle);

    // one transfer in each direction
    wait_credit(1'b1);
    fwd_in_data = descriptor(32'h0a00_0001, 16'd1000, 32'h0a00_0002, 16'd80, 16'd1);
    fwd_in_valid = 1'b1;
    @(negedge clk);
    fwd_in_valid = 1'b0;
    wait_credit(1'b0);
    ret_in_data = descriptor(32'h0a00_0002, 16'd80, 32'h0a00_0001, 16'd1000, 16'd2);
    ret_in_valid = 1'b1;
    @(negedge clk);
    ret_in_valid = 1'b0;

    // register reads: ID, STATUS, a statistic from the core, an unmapped address
    apb_transfer(1'b0, 12'h000, 32'h0);
    apb_transfer(1'b0, 12'h004, 32'h0);
    apb_transfer(1'b1, 12'h008, 32'h1234_5678);
    apb_transfer(1'b0, 12'h010, 32'h0);
    apb_transfer(1'b0, 12'h0f0, 32'h0);

    repeat (TAIL_CYCLES) @(negedge clk);
    if (forward_results != 1 || return_results != 1) begin
      errors++;
      $display("reset X check: %0d forward results and %0d return results, expected one of each",
               forward_results, return_results);
    end
    if (counter_words == 0) begin
      errors++;
      $display("reset X check: no counter word after reset");
    end

    if (errors == 0)
      $display("PASS reset X check: no control output unknown in %0d clk cycles from the first edge after reset",
               checked_cycles);
    else
      $display("FAIL reset X check: %0d unknown values or missing events in %0d clk cycles after reset",
               errors, checked_cycles);
    $finish;
  end

endmodule
