`timescale 1ns/1ps

module bank_schedule_tb #(
  parameter int K = 3
);

  localparam int LANES = 2 * K;
  localparam int DELAY_MAX = 8192 - 16 * K - 16;
  localparam int SAMPLES = 8192 + DELAY_MAX + 16 * K + 2000;
  localparam int DRIVEN = SAMPLES + 400;          // the checks stop at SAMPLES
  localparam real HALF_NS = 6.5104;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_NS) clk = ~clk;

  // UNITS

  logic                sample_live = 1'b0;
  logic signed [13:0]  sample = '0;
  logic [12:0]         delay = 13'd16;
  logic                strobe = 1'b0;
  logic [12:0]         write_index;
  logic [13:0]         fill;
  logic [7:0]          wr_enable;
  logic [8:0]          wr_row;
  logic [31:0]         wr_word;
  logic [7:0]          rd_enable;
  logic [8*9-1:0]      rd_row;
  logic [8*32-1:0]     rd_word;
  logic                lane_valid;
  logic [2:0]          lane_cycle;
  logic [LANES*14-1:0] lane_sample;
  logic                lane_hop_odd;
  logic                lane_strobe;
  logic [2:0]          lane_strobe_offset;

  delay_write u_write (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_live (sample_live),
    .sample      (sample),
    .write_index (write_index),
    .fill        (fill),
    .wr_enable   (wr_enable),
    .wr_row      (wr_row),
    .wr_word     (wr_word)
  );

  history_read #(.K(K)) u_read (
    .clk                (clk),
    .rst_n              (rst_n),
    .sample_live        (sample_live),
    .write_index        (write_index),
    .fill               (fill),
    .delay              (delay),
    .strobe             (strobe),
    .rd_word            (rd_word),
    .rd_enable          (rd_enable),
    .rd_row             (rd_row),
    .lane_valid         (lane_valid),
    .lane_cycle         (lane_cycle),
    .lane_sample        (lane_sample),
    .lane_hop_odd       (lane_hop_odd),
    .lane_strobe        (lane_strobe),
    .lane_strobe_offset (lane_strobe_offset)
  );

  // RESULTS

  int errors = 0;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // MEMORY BANKS

  // Same timing as the kit macro: inputs registered at the rising edge, the array written and read at the
  // falling edge, dout1 valid 3 ns later and undefined from 1 ns after the next rising edge.
  logic [31:0] memory [0:7][0:511];
  logic [7:0]  wr_enable_reg;
  logic [8:0]  wr_row_reg;
  logic [31:0] wr_word_reg;
  logic [7:0]  rd_enable_reg;
  logic [8:0]  rd_row_reg [0:7];
  logic [31:0] dout [0:7];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign rd_word[32*b +: 32] = dout[b];
  end

  initial begin
    for (int b = 0; b < 8; b++)
      for (int r = 0; r < 512; r++)
        memory[b][r] = $urandom;
  end

  always @(posedge clk) begin
    wr_enable_reg = wr_enable;
    wr_row_reg = wr_row;
    wr_word_reg = wr_word;
    rd_enable_reg = rd_enable;
    for (int b = 0; b < 8; b++) begin
      rd_row_reg[b] = rd_row[9*b +: 9];
      if (wr_enable[b] && rd_enable[b] && wr_row == rd_row[9*b +: 9])
        fail($sformatf("bank %0d row %0d written and read in one cycle", b, wr_row));
    end
    #1;
    for (int b = 0; b < 8; b++)
      dout[b] = 32'hDEAD_0000 | 32'(b);
  end

  always @(negedge clk) begin
    for (int b = 0; b < 8; b++)
      if (wr_enable_reg[b])
        memory[b][wr_row_reg] = wr_word_reg;
    #3;
    for (int b = 0; b < 8; b++)
      if (rd_enable_reg[b])
        dout[b] = memory[b][rd_row_reg[b]];
  end

  // STIMULUS

  string scenario = "even";
  int    samples [0:32767];
  int    taken = 0;
  int    delay_log [0:255];                   // recent DELAY values, newest last
  int    delay_changed [0:255];               // cycle of each change
  int    delay_count = 0;
  int    cycle = 0;

  function automatic void set_delay(input int value);
    delay = 13'(value);
    delay_log[delay_count % 256] = value;
    delay_changed[delay_count % 256] = cycle;
    delay_count = delay_count + 1;
  endfunction

  function automatic int pick_delay(input int parity);
    int value;
    value = $urandom_range(DELAY_MAX, 16);
    if (parity >= 0 && value % 2 != parity)
      value = (value == DELAY_MAX) ? value - 1 : value + 1;
    return value;
  endfunction

  // one sample each cycle, like the capture register
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && cycle >= 20 && taken < DRIVEN) begin
      sample_live <= 1'b1;
      sample <= 14'(samples[taken]);
      strobe <= ($urandom_range(99, 0) == 0);
      taken <= taken + 1;
    end
  end

  // DELAY changes: fixed parity, or a step of either parity every few hops
  int next_change = 0;
  always @(negedge clk) begin
    if (rst_n && cycle >= next_change) begin
      if (scenario == "step") begin
        case ($urandom_range(3, 0))
          0: set_delay(16 + $urandom_range(1, 0));
          1: set_delay(DELAY_MAX - $urandom_range(1, 0));
          default: set_delay(pick_delay(-1));
        endcase
        next_change = cycle + $urandom_range(60, 3);
      end
      else begin
        if (delay_count == 0)
          set_delay(scenario == "odd" ? 17 : 16);
        else
          set_delay(pick_delay(scenario == "odd" ? 1 : 0));
        next_change = cycle + $urandom_range(3000, 1000);
      end
    end
  end

  // CHECKS

  int          hop = -1;
  int          hops_checked = 0;
  int          expected_cycle = 0;
  logic [13:0] hop_taps [0:7][0:LANES-1];
  int          popcount;
  int          full_cycles = 0;

  function automatic int tap(input int h, input int d, input int n);
    int age;
    int written;
    age = d + n;
    written = (8 * h < 8192) ? 8 * h : 8192;
    if (age >= written)
      return 0;
    return samples[8 * h - 1 - age];
  endfunction

  // The whole hop must come from one DELAY value, one in force during the last eight hops.
  function automatic void check_hop(input int h);
    bit matched;
    bit same;
    int d;
    matched = 1'b0;
    for (int k = delay_count - 1; k >= 0 && k > delay_count - 256 && !matched; k--) begin
      if (k < delay_count - 1 && delay_changed[(k + 1) % 256] < cycle - 64)
        break;
      d = delay_log[k % 256];
      same = 1'b1;
      for (int c = 0; c < 8; c++)
        for (int j = 0; j < LANES; j++)
          if (hop_taps[c][j] != 14'(tap(h, d, 8 * j + c)))
            same = 1'b0;
      matched = same;
    end
    if (!matched) begin
      d = delay_log[(delay_count - 1) % 256];
      for (int c = 0; c < 8 && errors < 20; c++)
        for (int j = 0; j < LANES; j++)
          if (hop_taps[c][j] != 14'(tap(h, d, 8 * j + c)))
            fail($sformatf("hop %0d cycle %0d lane %0d: %h, expected %h at DELAY %0d (or a recent earlier value)",
                           h, c, j, hop_taps[c][j], 14'(tap(h, d, 8 * j + c)), d));
    end
    hops_checked = hops_checked + 1;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // one bank for each lane at most
      popcount = $countones(rd_enable);
      if (popcount > LANES)
        fail($sformatf("%0d banks read in one cycle, more than the %0d lanes", popcount, LANES));
      if (popcount == LANES)
        full_cycles = full_cycles + 1;

      if (lane_valid) begin
        if (lane_cycle == 3'd0)
          hop = hop + 1;
        if (int'(lane_cycle) != expected_cycle)
          fail($sformatf("lane cycle %0d, expected %0d", lane_cycle, expected_cycle));
        if (lane_hop_odd != hop[0])
          fail($sformatf("hop %0d marked %s", hop, lane_hop_odd ? "odd" : "even"));
        for (int j = 0; j < LANES; j++)
          hop_taps[lane_cycle][j] = lane_sample[14*j +: 14];
        if (lane_cycle == 3'd7 && 8 * hop < SAMPLES)
          check_hop(hop);
        expected_cycle = (int'(lane_cycle) + 1) % 8;
      end
      else if (hop >= 0 && taken < DRIVEN)
        fail("lane_valid low inside the run");
    end
  end

  // MAIN

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    for (int i = 0; i < DRIVEN; i++)
      samples[i] = $urandom_range(16383, 0) - 8192;
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    wait (taken == DRIVEN);
    $display("K %0d, %s: %0d hops checked, %0d DELAY values, %0d cycles reading every lane", K, scenario,
             hops_checked, delay_count, full_cycles);
    if (hops_checked < SAMPLES / 8 - 100)
      fail($sformatf("only %0d hops checked", hops_checked));
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
