`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire tx_valid;
  wire [15:0] tx_i;
  wire [15:0] tx_q;
  wire [2:0] tx_carrier;
  wire reg_ack;
  wire [31:0] reg_rdata;

  ddc_rx dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_data     (14'd0),
    .adc_valid    (1'b0),
    .frame_strobe (1'b0),
    .tx_valid     (tx_valid),
    .tx_ready     (1'b0),
    .tx_i         (tx_i),
    .tx_q         (tx_q),
    .tx_carrier   (tx_carrier),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (8'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #25 clk = ~clk;

  // SHIFT
  // One bit enters each chain per cycle. sent[t] is applied before rising
  // edge t, and seen[t] is read after it, so a chain of n flops gives
  // seen[t] = sent[t - n + 1].
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int flops;
  int cycles;
  int seed;

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan_shift_tb: give the netlist's scan flop count as +flops=N");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Chains may be 5% apart, and 64 bits past the longest are compared.
    cycles = flops * 105 / (100 * CHAINS) + 64 + 8;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles exceed the record of %0d", cycles, MAX_CYCLES);
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      if (t > 0) begin
        seen[t - 1] = scan_out;
      end
      scan_in = CHAINS'($random(seed));
      sent[t] = scan_in;
    end
    @(negedge clk);
    seen[cycles - 1] = scan_out;
    check();
    $finish;
  end

  // CHECK
  // Each chain's length is the shift at which its output repeats its input
  // over every cycle recorded after it, at least 64 of them.
  task automatic check();
    int total;
    int errors;
    int length;
    int shortest;
    int longest;
    bit match;

    total = 0;
    errors = 0;
    shortest = cycles;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      for (int n = 1; n <= cycles - 64 && length == 0; n++) begin
        match = 1'b1;
        for (int t = n - 1; t < cycles && match; t++) begin
          if (seen[t][chain] !== sent[t - n + 1][chain]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          length = n;
        end
      end
      if (length == 0) begin
        $display("chain %0d: FAIL, scan_out[%0d] never repeats scan_in[%0d]", chain, chain, chain);
        errors++;
      end else begin
        $display("chain %0d: %0d flops", chain, length);
        total += length;
        shortest = length < shortest ? length : shortest;
        longest = length > longest ? length : longest;
      end
    end

    if (errors == 0 && total != flops) begin
      $display("chains hold %0d flops, the netlist has %0d", total, flops);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: %0d flops in %0d chains of %0d to %0d", total, CHAINS, shortest, longest);
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  endtask

endmodule
