`timescale 1ns/1ps

module ddc_rx_tb;

  // CONSTANTS

  localparam logic [31:0] ID_VALUE = 32'hDDC00001;
  localparam int CARRIERS = 6;
  localparam int DELAY_MIN = 16;
  localparam int DELAY_MAX = 8128;            // 8192 - 16K - 16 with K = 3
  localparam int FILL_MAX = 8192;
  localparam int LATENCY_MARGIN = 128;        // samples from a hop to its words at the port, with room
  localparam int LOCK_HOPS_MAX = 8448;        // lock history of a case and its quiet tail
  localparam int RUN_WORDS = 65536;           // words recorded from one run
  localparam real RESET_NS = 200.0;
  localparam real REG_HALF_NS = 20.0;

  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_ENABLE = 8'h01;
  localparam logic [7:0] A_DELAY = 8'h02;
  localparam logic [7:0] A_STATUS = 8'h03;
  localparam logic [7:0] A_FILL = 8'h04;
  localparam int O_BIN = 0;
  localparam int O_FREQ = 1;
  localparam int O_AGC = 2;
  localparam int O_LOOP = 3;
  localparam int O_TARGET = 4;
  localparam int O_CSTATUS = 5;

  localparam int STIM_QUIET = 0;
  localparam int STIM_CASE = 1;
  localparam int STIM_TONE = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_STOPS = 2;
  localparam int READY_PLAN = 3;

  localparam int CMP_OFF = 0;
  localparam int CMP_EXACT = 1;
  localparam int CMP_SUBSEQUENCE = 2;

  // CLOCKS AND PORTS

  real         period_ns = 13.0208;
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic [13:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic        frame_strobe = 1'b0;
  logic        tx_valid;
  logic        tx_ready = 1'b1;
  logic [15:0] tx_i;
  logic [15:0] tx_q;
  logic [2:0]  tx_carrier;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  ddc_rx dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .frame_strobe (frame_strobe),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_i         (tx_i),
    .tx_q         (tx_q),
    .tx_carrier   (tx_carrier),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // RESULTS

  string test_name = "workload";
  int    errors = 0;
  int    error_lines = 0;
  bit    checks_on = 1'b0;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (error_lines < 50) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
      error_lines = error_lines + 1;
    end
  endfunction

  // TIME BASE

  // Sample 0 is taken at edge sample_edge0, the third rising edge after rst_n rises.
  int  edge_count = 0;
  int  sample_edge0 = 32'h4000_0000;
  int  now_sample = -32'h4000_0000;
  real rst_fall_ns = 0.0;
  real rst_rise_ns = 0.0;

  // CASE DATA

  logic [31:0] meta_mem [0:7];
  logic [15:0] stim_mem [0:65535];
  logic [39:0] config_mem [0:255];
  logic [35:0] expect_mem [0:65535];
  logic [15:0] lock_mem [0:LOCK_HOPS_MAX-1];  // model's CSTATUS lock bits after each hop
  string       case_name = "";
  int          case_n = 0;
  int          case_e = 0;
  int          case_q = 0;
  int          case_w = 0;
  logic [5:0]  case_mask = '0;
  int          case_hops = 0;
  int          lock_reads = 0;
  int          lock_bits_compared = 0;
  int          lock_bits_set = 0;
  bit          case_gap_any = 1'b0;
  bit          case_strobe_any = 1'b0;

  // STIMULUS STATE

  int          stim_mode = STIM_QUIET;
  logic [13:0] tone_table [0:15];
  real         bin_amp [1:7];
  int          force_gap = 0;                 // cycles of adc_valid low still to drive
  bit          hold_gap = 1'b0;
  int          force_strobe = 0;              // cycles of frame_strobe high still to drive
  bit          reset_junk = 1'b0;             // strobe and gap until sample 0 of the next reset
  int          ready_mode = READY_HIGH;
  int          ready_count = 0;
  int          ready_stops = 0;
  int          ready_longest = 0;
  bit          stop_plan [0:65535];           // tx_ready low on the edge of each marked sample

  // STREAM STATE

  int          cmp_mode = CMP_OFF;
  logic [5:0]  skip_mask = '0;
  int          exp_ptr = 0;
  int          last_match = -1;
  int          mismatches = 0;
  int          lost [0:7];
  int          words_total [0:7];
  int          words_nonzero [0:7];
  int          last_word_sample [0:7];
  bit          hold_pending = 1'b0;
  logic [2:0]  held_carrier = '0;
  logic [15:0] held_i = '0;
  logic [15:0] held_q = '0;
  logic [34:0] last_word = '0;
  bit          reset_before = 1'b0;
  int          window_start = -1;
  int          window_end = -1;
  int          window_words [0:7];
  real         window_start_ns = 0.0;
  real         window_end_ns = 0.0;
  bit          zero_check_on = 1'b0;
  int          zero_from = 0;
  int          zero_until = 0;
  int          zero_checked = 0;
  logic [7:0]  forbid_mask = '0;
  int          forbid_from = 0;
  int          record_run = -1;               // run whose words are recorded, -1 for none
  logic [34:0] run_words [0:1][0:RUN_WORDS-1];
  int          run_samples [0:1][0:RUN_WORDS-1];
  int          run_counts [0:1];
  int          pair_a = -1;
  int          pair_b = -1;
  logic [31:0] pair_words_a [0:16383];
  logic [31:0] pair_words_b [0:16383];
  int          pair_count_a = 0;
  int          pair_count_b = 0;

  // REGISTER PORT STATE

  logic        ack_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  real         ack_seen_ns = 0.0;
  logic        ack_before = 1'b0;
  logic        req_before = 1'b0;
  logic        reg_rst_before = 1'b0;
  int          core_reset_edges = 0;
  real         reg_edge_ns = -100.0;
  real         reg_rst_fall_ns = -100.0;
  bit          host_abort_enable = 1'b0;
  bit          host_aborted = 1'b0;
  real         host_req_ns = 0.0;
  real         host_ack_ns = 0.0;
  real         host_done_ns = 0.0;
  int          cdc_before = 0;                // acknowledges seen before, during and after a core reset
  int          cdc_during = 0;
  int          cdc_after = 0;
  int          cdc_cut = 0;                   // requests cut by a register-port reset
  int          cdc_acked = 0;                 // writes acknowledged before both resets

  // FINISH

  task automatic finish_test();
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0 && mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d word mismatches)", errors, mismatches);
    $finish;
  endtask

  // The caller is parked so that nothing prints after the verdict.
  task automatic fatal(input string message);
    fail(message);
    finish_test();
    forever
      @(negedge clk);
  endtask

  // CLOCKS AND WATCHDOG

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #7.3;
        forever #(REG_HALF_NS) reg_clk = ~reg_clk;
      end
      begin
        #3ms;
        fatal("watchdog: run did not finish within 3 ms");
      end
    join_none
  end

  // CLOCK-EDGE MONITOR

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    now_sample = edge_count - sample_edge0;
    if (now_sample == window_start)
      window_start_ns = $realtime;
    if (now_sample == window_end)
      window_end_ns = $realtime;
    if (checks_on)
      stream_checks();
  end

  function automatic void stream_checks();
    if (!rst_n && tx_valid)
      fail("tx_valid high during core reset");

    // held word
    if (hold_pending && rst_n) begin
      if (!tx_valid || tx_i != held_i || tx_q != held_q || tx_carrier != held_carrier)
        fail($sformatf("tx outputs changed while stalled: held c%0d %h %h, now valid %b c%0d %h %h",
                       held_carrier, held_i, held_q, tx_valid, tx_carrier, tx_i, tx_q));
    end
    hold_pending = rst_n && tx_valid && !tx_ready;
    held_carrier = tx_carrier;
    held_i = tx_i;
    held_q = tx_q;

    // last word kept while tx_valid is low
    if (!rst_n) begin
      if (reset_before && {tx_carrier, tx_i, tx_q} != '0)
        fail($sformatf("tx outputs c%0d %h %h during core reset, expected 0", tx_carrier, tx_i, tx_q));
      last_word = '0;
    end
    else if (tx_valid)
      last_word = {tx_carrier, tx_i, tx_q};
    else if ({tx_carrier, tx_i, tx_q} != last_word)
      fail($sformatf("tx outputs changed to c%0d %h %h with tx_valid low, last word c%0d %h %h",
                     tx_carrier, tx_i, tx_q, last_word[34:32], last_word[31:16], last_word[15:0]));
    reset_before = !rst_n;

    if (rst_n && tx_valid && tx_ready)
      take_word(tx_carrier, tx_i, tx_q);
  endfunction

  function automatic void take_word(input logic [2:0] carrier, input logic [15:0] i, input logic [15:0] q);
    logic [35:0] word;
    word = {1'b0, carrier, i, q};
    if (carrier >= CARRIERS) begin
      fail($sformatf("word with carrier index %0d", carrier));
      return;
    end

    // counters
    words_total[carrier] = words_total[carrier] + 1;
    last_word_sample[carrier] = now_sample;
    if (i != 0 || q != 0)
      words_nonzero[carrier] = words_nonzero[carrier] + 1;
    if (now_sample >= window_start && now_sample < window_end)
      window_words[carrier] = window_words[carrier] + 1;

    // zero window
    if (zero_check_on && now_sample >= zero_from && now_sample < zero_until) begin
      zero_checked = zero_checked + 1;
      if (i != 0 || q != 0)
        fail($sformatf("carrier %0d word %h %h at sample %0d, expected zero (taps not yet written)",
                       carrier, i, q, now_sample));
    end

    // disabled carrier
    if (forbid_mask[carrier] && now_sample >= forbid_from)
      fail($sformatf("disabled carrier %0d sent a word at sample %0d", carrier, now_sample));

    // twin carriers
    if (carrier == pair_a && pair_count_a < 16384) begin
      pair_words_a[pair_count_a] = {i, q};
      pair_count_a = pair_count_a + 1;
    end
    if (carrier == pair_b && pair_count_b < 16384) begin
      pair_words_b[pair_count_b] = {i, q};
      pair_count_b = pair_count_b + 1;
    end

    // recorded runs
    if (record_run >= 0 && run_counts[record_run] < RUN_WORDS) begin
      run_words[record_run][run_counts[record_run]] = word[34:0];
      run_samples[record_run][run_counts[record_run]] = now_sample;
      run_counts[record_run] = run_counts[record_run] + 1;
    end

    // model compare
    if (cmp_mode == CMP_OFF || !case_mask[carrier] || skip_mask[carrier])
      return;
    while (exp_ptr < case_e && skip_mask[expect_mem[exp_ptr][34:32]])
      exp_ptr = exp_ptr + 1;
    if (exp_ptr >= case_e)
      return;
    if (cmp_mode == CMP_EXACT) begin
      if (expect_mem[exp_ptr] != word) begin
        mismatches = mismatches + 1;
        if (mismatches <= 10)
          $display("ERROR at %0.1f ns: word %0d (sample %0d): got c%0d %h %h, model c%0d %h %h",
                   $realtime, exp_ptr, now_sample, carrier, i, q, expect_mem[exp_ptr][34:32],
                   expect_mem[exp_ptr][31:16], expect_mem[exp_ptr][15:0]);
      end
      else
        last_match = exp_ptr;
      exp_ptr = exp_ptr + 1;
    end
    else begin
      while (exp_ptr < case_e && (expect_mem[exp_ptr] != word || skip_mask[expect_mem[exp_ptr][34:32]])) begin
        lost[expect_mem[exp_ptr][34:32]] = lost[expect_mem[exp_ptr][34:32]] + 1;
        exp_ptr = exp_ptr + 1;
      end
      if (exp_ptr >= case_e) begin
        mismatches = mismatches + 1;
        if (mismatches <= 10)
          $display("ERROR at %0.1f ns: word c%0d %h %h (sample %0d) is not in the model's order",
                   $realtime, carrier, i, q, now_sample);
      end
      else begin
        last_match = exp_ptr;
        exp_ptr = exp_ptr + 1;
      end
    end
  endfunction

  function automatic void clear_stream_state();
    cmp_mode = CMP_OFF;
    skip_mask = '0;
    exp_ptr = 0;
    last_match = -1;
    zero_check_on = 1'b0;
    zero_checked = 0;
    forbid_mask = '0;
    pair_count_a = 0;
    pair_count_b = 0;
    for (int c = 0; c < 8; c++) begin
      lost[c] = 0;
      words_total[c] = 0;
      words_nonzero[c] = 0;
      last_word_sample[c] = -1;
      window_words[c] = 0;
    end
  endfunction

  // STIMULUS DRIVER

  always @(negedge clk) begin
    int          next_sample;
    logic [15:0] line;
    next_sample = now_sample + 1;
    line = 16'h4000;
    if (stim_mode == STIM_CASE && next_sample >= 0 && next_sample < case_n)
      line = stim_mem[next_sample];
    else if (stim_mode == STIM_TONE)
      line = {2'b01, tone_table[next_sample & 15]};

    // A gap carries junk data, which the block must store as zero.
    if (force_gap > 0 || hold_gap) begin
      line[14] = 1'b0;
      line[13:0] = 14'h1555;
      if (force_gap > 0)
        force_gap = force_gap - 1;
    end
    if (force_strobe > 0) begin
      line[15] = 1'b1;
      force_strobe = force_strobe - 1;
    end

    // Junk runs into the next core reset and stops exactly at its sample 0.
    if (reset_junk && rst_n && next_sample == 0)
      reset_junk = 1'b0;
    if (reset_junk)
      line = 16'h9555;
    frame_strobe = line[15];
    adc_valid = line[14];
    adc_data = line[13:0];

    // tx_ready
    case (ready_mode)
      READY_LOW: tx_ready = 1'b0;
      READY_STOPS: begin
        if (ready_count <= 0) begin
          if (tx_ready) begin
            tx_ready = 1'b0;
            ready_count = $urandom_range(16, 1);
            ready_stops = ready_stops + 1;
            if (ready_count > ready_longest)
              ready_longest = ready_count;
          end
          else begin
            tx_ready = 1'b1;
            ready_count = $urandom_range(60, 30);
          end
        end
        ready_count = ready_count - 1;
      end
      READY_PLAN: tx_ready = !(next_sample >= 0 && next_sample <= 65535 && stop_plan[next_sample]);
      default: tx_ready = 1'b1;
    endcase
  end

  // Tones at bin centres, bin b at b/16 cycle per sample
  function automatic void tone_update();
    real sum;
    int  value;
    for (int n = 0; n < 16; n++) begin
      sum = 0.0;
      for (int b = 1; b <= 7; b++)
        sum = sum + bin_amp[b] * $cos(2.0 * 3.14159265358979 * b * n / 16.0 + 0.9 * b);
      value = $rtoi(sum + (sum >= 0.0 ? 0.5 : -0.5));
      if (value > 8191)
        value = 8191;
      if (value < -8192)
        value = -8192;
      tone_table[n] = 14'(value);
    end
  endfunction

  // carriers 0 to 5 at their reset bins
  function automatic void tones(input real amplitude);
    for (int b = 1; b <= 7; b++)
      bin_amp[b] = (b <= CARRIERS) ? amplitude : 0.0;
    tone_update();
  endfunction

  function automatic void tone_at_bin(input int bin, input real amplitude);
    for (int b = 1; b <= 7; b++)
      bin_amp[b] = (b == bin) ? amplitude : 0.0;
    tone_update();
  endfunction

  // REGISTER PORT MONITORS

  always @(posedge reg_clk) begin
    reg_edge_ns = $realtime;
    ack_seen <= reg_ack;
    rdata_seen <= reg_rdata;
    ack_seen_ns <= $realtime;
    if (!rst_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;

    // An acknowledge can only rise on a request the block still sees.
    if (checks_on && reg_ack && !ack_before && !req_before)
      fail("reg_ack rose with no request pending");
    ack_before <= reg_ack;
    req_before <= reg_req;
    reg_rst_before <= reg_rst_n;
  end

  always @(negedge reg_clk) begin
    if (checks_on && !rst_n && core_reset_edges >= 3 && reg_ack)
      fail("reg_ack high three reg_clk cycles into a core reset");
    if (checks_on && !reg_rst_n && !reg_rst_before && reg_ack)
      fail("reg_ack high during a register-port reset");
  end

  always @(negedge reg_rst_n)
    reg_rst_fall_ns = $realtime;

  // The register port must only move just after its own clock edge.
  always @(reg_ack or reg_rdata) begin
    if (checks_on && ($realtime - reg_edge_ns) > 1.0 && ($realtime - reg_rst_fall_ns) > 1.0)
      fail($sformatf("reg_ack/reg_rdata changed %0.2f ns after a reg_clk rising edge", $realtime - reg_edge_ns));
  end

  // REGISTER HOST

  // Synchronous host: it sees reg_ack at a rising edge and changes its outputs at the next falling edge.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit drive_now = 1'b0);
    int waited;
    rdata = '0;
    host_aborted = 1'b0;
    if (!drive_now)
      @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    host_req_ns = $realtime;

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (host_abort_enable && !reg_rst_n) begin
        reg_req = 1'b0;
        host_aborted = 1'b1;
        return;
      end
      if (ack_seen)
        break;
      waited = waited + 1;
      if (waited > 300)
        fatal($sformatf("no reg_ack for an access (write %b) of 0x%02h", write, addr));
    end
    rdata = rdata_seen;
    host_ack_ns = ack_seen_ns;

    // The other request lines are free once reg_ack is seen.
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = $urandom;

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!ack_seen)
        break;
      waited = waited + 1;
      if (waited > 300)
        fatal($sformatf("reg_ack stuck high after access of 0x%02h", addr));
    end
    host_done_ns = $realtime;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data, input bit drive_now = 1'b0);
    reg_access(1'b0, addr, 32'h0, data, drive_now);
  endtask

  task automatic reg_store(input logic [7:0] addr, input logic [31:0] data, output logic [31:0] ack_data);
    reg_access(1'b1, addr, data, ack_data);
  endtask

  task automatic check_read(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: read 0x%02h = %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  // Write, then check the acknowledge data and a read-back against the expected value.
  task automatic check_write(input logic [7:0] addr, input logic [31:0] data, input logic [31:0] expected,
                             input string what);
    logic [31:0] ack_data;
    reg_store(addr, data, ack_data);
    if (ack_data != expected)
      fail($sformatf("%s: write 0x%02h <= %h acknowledged with %h, expected %h", what, addr, data, ack_data, expected));
    check_read(addr, expected, 32'hFFFF_FFFF, what);
  endtask

  task automatic check_write_masked(input logic [7:0] addr, input logic [31:0] data, input logic [31:0] expected,
                                    input logic [31:0] mask, input string what);
    logic [31:0] ack_data;
    reg_store(addr, data, ack_data);
    if ((ack_data & mask) != (expected & mask))
      fail($sformatf("%s: write 0x%02h <= %h acknowledged with %h, expected %h (mask %h)",
                     what, addr, data, ack_data, expected, mask));
    check_read(addr, expected, mask, what);
  endtask

  // REGISTER MAP

  function automatic logic [7:0] carrier_addr(input int c, input int offset);
    return 8'((c + 1) * 16 + offset);
  endfunction

  function automatic bit is_carrier_reg(input logic [7:0] addr);
    return addr >= 8'h10 && addr < 8'h70 && addr[3:0] <= 4'd5;
  endfunction

  function automatic bit is_mapped(input logic [7:0] addr);
    return addr <= A_FILL || is_carrier_reg(addr);
  endfunction

  function automatic bit is_rw(input logic [7:0] addr);
    return addr == A_ENABLE || addr == A_DELAY || (is_carrier_reg(addr) && addr[3:0] <= 4'd4);
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    if (addr == A_ID)
      return ID_VALUE;
    if (addr == A_ENABLE)
      return 32'h3F;
    if (addr == A_DELAY)
      return 32'd16;
    if (is_carrier_reg(addr)) begin
      case (int'(addr[3:0]))
        O_BIN: return 32'(addr[6:4]);
        O_AGC: return 32'd8192;
        O_LOOP: return 32'h000D_A444;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  // Value a read returns after a write of data to a RW register
  function automatic logic [31:0] written_value(input logic [7:0] addr, input logic [31:0] data);
    int value;
    if (addr == A_ENABLE)
      return data & 32'h3F;
    if (addr == A_DELAY) begin
      value = int'(data[12:0]);
      if (value < DELAY_MIN)
        value = DELAY_MIN;
      if (value > DELAY_MAX)
        value = DELAY_MAX;
      return 32'(value);
    end
    case (int'(addr[3:0]))
      O_BIN: return (data[2:0] == 3'd0) ? 32'd1 : 32'(data[2:0]);
      O_FREQ: return data;
      O_AGC: return data & 32'h000F_7FFF;
      O_LOOP: return data & 32'h000F_FFFF;
      O_TARGET: return data & 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  // A write value for each RW register whose result differs from the reset value
  function automatic logic [31:0] pattern_data(input logic [7:0] addr, input int seed);
    logic [31:0] data;
    int          c;
    c = int'(addr[6:4]) - 1;
    if (addr == A_ENABLE)
      return 32'h2A ^ 32'(seed & 1);
    if (addr == A_DELAY)
      return 32'd100 + 32'(seed);
    if (int'(addr[3:0]) == O_BIN)
      return 32'(((c + 3 + seed) % 7) + 1) | 32'hFFFF_FFF8;
    data = {addr, 8'(seed), 8'hA5 ^ addr, 8'h3C ^ 8'(seed)};
    if (written_value(addr, data) == reset_value(addr))
      data = ~data;
    return data;
  endfunction

  function automatic int fill_bound(input int samples);
    if (samples < 0)
      return 0;
    return samples > FILL_MAX ? FILL_MAX : samples;
  endfunction

  // FILL lies between the samples taken when the request rose (less the write pipeline) and at its acknowledge.
  task automatic check_fill(input string what);
    logic [31:0] data;
    int          low;
    int          high;
    low = fill_bound(now_sample + 1 - 8);
    reg_read(A_FILL, data);
    high = fill_bound(now_sample + 1);
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("%s: FILL = %0d, expected %0d ... %0d", what, data, low, high));
  endtask

  // Every mapped register at its reset value. Needs a quiet input with no strobe and no gap since the reset.
  task automatic check_reset_values(input string what);
    for (int a = 0; a < 8'h70; a++) begin
      if (!is_mapped(8'(a)))
        continue;
      if (8'(a) == A_FILL)
        check_fill(what);
      else
        check_read(8'(a), reset_value(8'(a)), 32'hFFFF_FFFF, what);
    end
  endtask

  task automatic read_rw(output logic [31:0] values [0:127]);
    for (int a = 0; a < 128; a++) begin
      values[a] = '0;
      if (is_rw(8'(a)))
        reg_read(8'(a), values[a]);
    end
  endtask

  task automatic compare_rw(input logic [31:0] values [0:127], input string what);
    for (int a = 0; a < 128; a++)
      if (is_rw(8'(a)))
        check_read(8'(a), values[a], 32'hFFFF_FFFF, what);
  endtask

  task automatic write_patterns(input int seed, output logic [31:0] values [0:127]);
    for (int a = 0; a < 128; a++) begin
      values[a] = '0;
      if (is_rw(8'(a))) begin
        values[a] = written_value(8'(a), pattern_data(8'(a), seed));
        check_write(8'(a), pattern_data(8'(a), seed), values[a], "pattern");
      end
    end
  endtask

  // RESETS

  task automatic wait_clocks(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Returns at the falling clk edge after sample s was taken.
  task automatic wait_sample(input int s);
    while (now_sample < s)
      @(negedge clk);
  endtask

  // Release at a falling clk edge so that rst_n rises well before the next rising edge.
  task automatic release_core_reset();
    rst_n = 1'b1;
    rst_rise_ns = $realtime;
    sample_edge0 = edge_count + 3;
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    rst_fall_ns = $realtime;
    #(RESET_NS);
    @(negedge clk);
    release_core_reset();
  endtask

  // Asserted and released at falling reg_clk edges; the caller may raise a request at once.
  task automatic reg_port_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #0.1;
    if (reg_ack)
      fail("reg_ack not cleared at once by reg_rst_n");
    #(RESET_NS - 0.1);
    reg_rst_n = 1'b1;
  endtask

  // The resets fall at 1 ns so that they act before the first clock edge, whatever the flops start at.
  task automatic power_up();
    clear_stream_state();
    tones(0.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #239;
    checks_on = 1'b1;
    @(negedge clk);
    release_core_reset();
    reg_rst_n = 1'b1;
  endtask

  // CASES

  task automatic case_load(input string name);
    string       dir;
    logic [15:0] line;
    case_name = name;
    dir = {"tests/cases/", name, "/"};

    // A missing file leaves the marker in place.
    for (int k = 0; k < 8; k++)
      meta_mem[k] = 32'hFFFF_FFFF;
    $readmemh({dir, "meta.hex"}, meta_mem);
    if (meta_mem[7] == 32'hFFFF_FFFF)
      fatal($sformatf("case %s not found, or its meta.hex is not 8 lines", name));
    case_n = int'(meta_mem[0]);
    case_e = int'(meta_mem[1]);
    case_q = int'(meta_mem[2]);
    case_w = int'(meta_mem[3]);
    case_mask = meta_mem[4][5:0];
    case_hops = int'(meta_mem[7]);
    if (case_n < 1 || case_n > 65536 || case_e < 1 || case_e > 65536 || case_w > 256 || case_q > case_n ||
        case_hops < case_n / 8 || case_hops > LOCK_HOPS_MAX)
      fatal($sformatf("case %s: bad meta.hex (N %0d, E %0d, Q %0d, W %0d, hops %0d)", name, case_n, case_e, case_q,
                      case_w, case_hops));
    $readmemh({dir, "stim.hex"}, stim_mem, 0, case_n - 1);
    if (case_w > 0)
      $readmemh({dir, "config.hex"}, config_mem, 0, case_w - 1);
    $readmemh({dir, "expect.hex"}, expect_mem, 0, case_e - 1);
    for (int h = 0; h < case_hops; h++)
      lock_mem[h] = 16'hFFFF;
    $readmemh({dir, "locks.hex"}, lock_mem, 0, case_hops - 1);

    case_gap_any = 1'b0;
    case_strobe_any = 1'b0;
    for (int t = 0; t < case_n; t++) begin
      line = stim_mem[t];
      if (!line[14])
        case_gap_any = 1'b1;
      if (line[15])
        case_strobe_any = 1'b1;
      if (t < case_q && line != 16'h4000)
        fatal($sformatf("case %s: line %0d of the quiet part is %h", name, t, line));
    end
    for (int k = 0; k < case_e; k++)
      if (!case_mask[expect_mem[k][34:32]] || expect_mem[k][35])
        fatal($sformatf("case %s: expected word %0d is %h, outside the mask %h", name, k, expect_mem[k], case_mask));
    for (int h = 0; h < case_hops; h++)
      if (lock_mem[h] & 16'hC0C0)
        fatal($sformatf("case %s: lock history line %0d is %h", name, h, lock_mem[h]));
    lock_reads = 0;
    lock_bits_compared = 0;
    lock_bits_set = 0;
    $display("case %s: N %0d, E %0d, Q %0d, W %0d, mask %h, %0d hops of lock bits", name, case_n, case_e, case_q,
             case_w, case_mask, case_hops);
  endtask

  // Both resets, release with the case's sample 0 at the third edge, a request in the first reg_clk cycle
  // and the configuration writes within the quiet samples.
  task automatic case_start();
    logic [31:0] data;
    logic [7:0]  addr;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rst_fall_ns = $realtime;
    ready_mode = READY_HIGH;
    #(RESET_NS);
    @(negedge clk);
    clear_stream_state();
    cmp_mode = CMP_EXACT;
    stim_mode = STIM_CASE;
    release_core_reset();
    reg_rst_n = 1'b1;

    reg_read(A_ID, data, 1'b1);
    if (data != ID_VALUE)
      fail($sformatf("ID read in the first reg_clk cycle after reset returned %h", data));
    for (int k = 0; k < case_w; k++) begin
      addr = config_mem[k][39:32];
      reg_store(addr, config_mem[k][31:0], data);
      if (is_rw(addr) && data != written_value(addr, config_mem[k][31:0]))
        fail($sformatf("configuration write 0x%02h <= %h acknowledged with %h", addr, config_mem[k][31:0], data));
      if (now_sample >= case_q)
        fail($sformatf("configuration write %0d acknowledged at sample %0d, after the quiet part (%0d)",
                       k, now_sample, case_q));
    end
  endtask

  // All expected words must have arrived a little after the last sample.
  task automatic case_wait_end();
    while (now_sample < case_n + LATENCY_MARGIN) begin
      @(negedge clk);
      while (exp_ptr < case_e && skip_mask[expect_mem[exp_ptr][34:32]])
        exp_ptr = exp_ptr + 1;
      if (exp_ptr >= case_e && now_sample >= case_n)
        break;
    end
    while (exp_ptr < case_e && skip_mask[expect_mem[exp_ptr][34:32]])
      exp_ptr = exp_ptr + 1;
    if (exp_ptr < case_e)
      fail($sformatf("case %s: %0d of %0d expected words arrived", case_name, exp_ptr, case_e));
    if (cmp_mode == CMP_SUBSEQUENCE && last_match != case_e - 1)
      fail($sformatf("case %s: the last expected word was not received", case_name));
    $display("case %s: %0d words compared, %0d mismatches, by sample %0d", case_name, exp_ptr, mismatches, now_sample);
    cmp_mode = CMP_OFF;
  endtask

  // LOCK BITS

  // A CSTATUS read is taken somewhere between the request and the acknowledge, and shows the lock bits of
  // a hop that ended up to LATENCY_MARGIN samples before. A lock bit is compared only if the model holds
  // it over every hop that the read can show.
  task automatic read_locks(input int c, output logic [31:0] data);
    int          first;
    int          last;
    logic [15:0] ones;
    logic [15:0] zeros;
    logic [1:0]  stable;
    logic [1:0]  expected;
    first = (now_sample - LATENCY_MARGIN) / 8;
    if (first < 0)
      first = 0;
    reg_read(carrier_addr(c, O_CSTATUS), data);
    last = now_sample / 8;
    if (last >= case_hops)
      fail($sformatf("case %s: CSTATUS read at sample %0d, later than the model covers", case_name, now_sample));
    lock_reads = lock_reads + 1;
    if (skip_mask[c] || last >= case_hops)
      return;

    ones = 16'hFFFF;
    zeros = 16'hFFFF;
    for (int h = first; h <= last; h++) begin
      ones = ones & lock_mem[h];
      zeros = zeros & ~lock_mem[h];
    end
    stable = {ones[8 + c] | zeros[8 + c], ones[c] | zeros[c]};
    expected = {ones[8 + c], ones[c]};
    lock_bits_compared = lock_bits_compared + $countones(stable);
    lock_bits_set = lock_bits_set + $countones(expected & stable);
    if ((data[1:0] & stable) != (expected & stable))
      fail($sformatf("case %s: CSTATUS of carrier %0d = %h at sample %0d, model %b (stable %b) in hops %0d to %0d",
                     case_name, c, data, now_sample, expected, stable, first, last));
  endtask

  // CSTATUS of every carrier in turn until sample s
  task automatic watch_locks(input int s);
    logic [31:0] data;
    int          c;
    c = 0;
    while (now_sample < s) begin
      read_locks(c, data);
      c = (c + 1) % CARRIERS;
    end
  endtask

  task automatic check_case_locks(input bit drops_allowed);
    logic [31:0] data;
    for (int c = 0; c < CARRIERS; c++) begin
      read_locks(c, data);
      if (!drops_allowed && data[9])
        fail($sformatf("CSTATUS.drop of carrier %0d set after case %s", c, case_name));
    end
    $display("case %s: %0d CSTATUS reads, %0d lock bits compared, %0d of them set", case_name, lock_reads,
             lock_bits_compared, lock_bits_set);
    if (lock_bits_compared == 0)
      fail($sformatf("case %s: no lock bit compared", case_name));
  endtask

  // Status after a case with the sink always ready
  task automatic case_end_checks(input bit drops_allowed);
    check_case_locks(drops_allowed);
    check_read(A_STATUS, {30'h0, case_strobe_any, case_gap_any}, 32'hFFFF_FFFF, "STATUS after the case");
    check_fill("FILL after the case");
  endtask

  task automatic run_case(input string name);
    case_load(name);
    case_start();
    watch_locks(case_n);
    case_wait_end();
    case_end_checks(1'b0);
  endtask

  // RATE CHECKS

  task automatic count_words(input int first, input int samples, output int counts [0:7]);
    int start_counts [0:7];
    wait_sample(first);
    for (int c = 0; c < 8; c++)
      start_counts[c] = words_total[c];
    wait_sample(first + samples);
    for (int c = 0; c < 8; c++)
      counts[c] = words_total[c] - start_counts[c];
  endtask

  // Four words in every five hops from each enabled carrier
  task automatic check_rate(input int first, input int samples, input logic [5:0] enabled, input string what);
    int counts [0:7];
    int expected;
    expected = samples / 10;
    count_words(first, samples, counts);
    for (int c = 0; c < CARRIERS; c++) begin
      if (enabled[c] && (counts[c] < expected - 1 || counts[c] > expected + 1))
        fail($sformatf("%s: carrier %0d gave %0d words in %0d samples, expected %0d", what, c, counts[c], samples, expected));
      if (!enabled[c] && counts[c] != 0)
        fail($sformatf("%s: disabled carrier %0d gave %0d words", what, c, counts[c]));
    end
  endtask

  // TEST: WORKLOAD

  task automatic test_workload();
    int  hops;
    real rate;
    real lowest;
    case_load("workload");
    hops = (case_n - 8000 - LATENCY_MARGIN) / 8;
    if (hops > 3500)
      hops = 3500;
    if (hops < 2000)
      fatal($sformatf("workload case too short for a 2000-hop window (%0d samples)", case_n));
    case_start();
    window_start = 8000;
    window_end = 8000 + 8 * hops;
    watch_locks(case_n);
    case_wait_end();
    case_end_checks(1'b0);

    lowest = 1000.0;
    for (int c = 0; c < CARRIERS; c++) begin
      rate = 100.0 * window_words[c] / (0.8 * hops);
      $display("carrier %0d: %0d words in %0d hops", c, window_words[c], hops);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE carrier_rate_pct %0.2f", lowest);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
  endtask

  // TEST: RESETS

  task automatic test_resets();
    logic [31:0] values [0:127];
    logic [31:0] data;
    logic [5:0]  enabled;

    // register-port reset in mid-traffic, the stream compared throughout
    case_load("gaps");
    case_start();
    watch_locks(case_n / 3);
    read_rw(values);
    reg_port_reset();
    reg_read(A_ID, data, 1'b1);
    if (data != ID_VALUE)
      fail($sformatf("ID read in the first reg_clk cycle after a register-port reset returned %h", data));
    compare_rw(values, "after a register-port reset");
    case_wait_end();
    case_end_checks(1'b0);

    // every register away from its reset value, sticky bits set
    stim_mode = STIM_QUIET;
    write_patterns(0, values);
    enabled = values[A_ENABLE][5:0];
    force_gap = 3;
    force_strobe = 1;

    // carrier 1 clips: its gain climbs on the quiet input, then a strong tone arrives
    check_write(carrier_addr(1, O_AGC), 32'h7FFF, 32'h7FFF, "AGC target for clipping");
    values[carrier_addr(1, O_AGC)] = 32'h7FFF;
    wait_clocks(500);
    tone_at_bin(int'(values[carrier_addr(1, O_BIN)]), 6000.0);
    stim_mode = STIM_TONE;
    wait_clocks(400);
    ready_mode = READY_LOW;
    wait_clocks(120);
    ready_mode = READY_HIGH;
    stim_mode = STIM_QUIET;
    wait_clocks(200);
    check_read(A_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS before the resets");
    for (int c = 0; c < CARRIERS; c++)
      check_read(carrier_addr(c, O_CSTATUS), {22'h0, enabled[c], 9'h0}, 32'h200,
                 $sformatf("CSTATUS.drop of carrier %0d after a stop", c));
    check_read(carrier_addr(1, O_CSTATUS), 32'h100, 32'h100, "CSTATUS.saturated of carrier 1");

    // register-port reset changes no register
    reg_port_reset();
    reg_read(A_ID, data, 1'b1);
    if (data != ID_VALUE)
      fail($sformatf("ID read in the first reg_clk cycle after a register-port reset returned %h", data));
    compare_rw(values, "after a register-port reset");
    check_read(A_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS after a register-port reset");
    check_read(carrier_addr(1, O_CSTATUS), 32'h300, 32'h300, "CSTATUS of carrier 1 after a register-port reset");

    // core reset with a read in flight: performed after the reset, on reset values
    fork
      reg_read(carrier_addr(0, O_FREQ), data);
      begin
        wait (reg_req);
        @(negedge clk);
        core_reset_pulse();
      end
    join
    if (host_ack_ns < rst_rise_ns)
      fail("read across a core reset acknowledged before the reset ended");
    if (data != 32'h0)
      fail($sformatf("read held across a core reset returned %h, expected the reset value 0", data));
    check_reset_values("after a core reset");

    // core reset with a request in the first reg_clk cycle after it
    write_patterns(1, values);
    rst_n = 1'b0;
    rst_fall_ns = $realtime;
    #(RESET_NS);
    @(negedge clk);
    release_core_reset();
    reg_read(A_ID, data, 1'b1);
    if (data != ID_VALUE)
      fail($sformatf("ID read in the first reg_clk cycle after a core reset returned %h", data));
    check_reset_values("after a second core reset");

    // a strobe and a gap held through a core reset up to sample 0
    reset_junk = 1'b1;
    wait_clocks(4);
    core_reset_pulse();
    check_read(A_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a strobe and a gap held through a core reset");
    force_strobe = 1;
    force_gap = 1;
    wait_clocks(4);
    check_read(A_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS after a strobe and a gap following a core reset");
    check_write(A_STATUS, 32'h3, 32'h0, "STATUS cleared");

    // both resets together, then the case again from sample 0
    case_start();
    case_wait_end();
    case_end_checks(1'b0);
  endtask

  // TEST: REGISTER CROSSING

  // Core reset asserted k clk cycles after the request rises, for three kinds of access.
  task automatic cdc_core_reset(input int k, input int kind);
    logic [7:0]  addr;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    addr = carrier_addr(2, O_FREQ);
    value = 32'h5A00_0000 | 32'(k << 8) | 32'(kind);
    if (kind == 2)
      check_write(addr, value, value, "preset");
    fork
      begin
        case (kind)
          0: reg_read(A_ID, data);
          1: reg_store(addr, value, data);
          default: reg_read(addr, data);
        endcase
      end
      begin
        wait (reg_req);
        repeat (k) @(negedge clk);
        rst_n = 1'b0;
        rst_fall_ns = $realtime;
        #(RESET_NS);
        rst_n = 1'b1;
        rst_rise_ns = $realtime;
      end
    join

    if (host_ack_ns > rst_rise_ns)
      cdc_after = cdc_after + 1;
    else if (host_ack_ns > rst_fall_ns)
      cdc_during = cdc_during + 1;
    else
      cdc_before = cdc_before + 1;
    case (kind)
      0: if (data != ID_VALUE)
           fail($sformatf("ID read with a core reset %0d cycles in returned %h", k, data));
      1: begin
        if (data != value)
          fail($sformatf("write with a core reset %0d cycles in acknowledged with %h, expected %h", k, data, value));
        expected = (host_ack_ns > rst_rise_ns) ? value : 32'h0;
        check_read(addr, expected, 32'hFFFF_FFFF, $sformatf("read-back after a write with a core reset %0d cycles in", k));
      end
      default: begin
        expected = (host_ack_ns > rst_rise_ns) ? 32'h0 : value;
        if (data != expected)
          fail($sformatf("read with a core reset %0d cycles in returned %h, expected %h", k, data, expected));
      end
    endcase
  endtask

  // Register-port reset asserted k reg_clk cycles after the request rises; the host drops the request with it.
  task automatic cdc_port_reset(input int k, input int kind, inout logic [31:0] current);
    logic [7:0]  addr;
    logic [31:0] value;
    logic [31:0] data;
    bit          aborted;
    addr = carrier_addr(3, O_FREQ);
    value = 32'hA500_0000 | 32'(k << 8) | 32'(kind);
    host_abort_enable = 1'b1;
    fork
      begin
        if (kind == 0)
          reg_read(A_ID, data);
        else
          reg_store(addr, value, data);
      end
      begin
        wait (reg_req);
        repeat (k) @(negedge reg_clk);
        reg_rst_n = 1'b0;
        #0.1;
        if (reg_ack)
          fail("reg_ack not cleared at once by reg_rst_n");
        #(RESET_NS - 0.1);
      end
    join
    host_abort_enable = 1'b0;
    aborted = host_aborted;
    if (aborted)
      cdc_cut = cdc_cut + 1;
    if (!aborted) begin
      if (kind == 0 && data != ID_VALUE)
        fail($sformatf("ID read before a register-port reset returned %h", data));
      if (kind == 1 && data != value)
        fail($sformatf("write before a register-port reset acknowledged with %h", data));
      if (kind == 1)
        current = value;
    end

    // released at a falling reg_clk edge, next request at once
    reg_rst_n = 1'b1;
    reg_read(A_ID, data, 1'b1);
    if (data != ID_VALUE)
      fail($sformatf("ID read just after a register-port reset (%0d cycles in) returned %h", k, data));
    reg_read(addr, data);
    if (data != current && !(kind == 1 && aborted && data == value))
      fail($sformatf("register after a write cut by a register-port reset reads %h, expected %h or %h", data, current, value));
    current = ~value;
    check_write(addr, current, current, "write after a register-port reset");
  endtask

  // Both resets over a write in flight, the core reset k clk cycles after the request rises. The write
  // must not be performed after they end. Order 0 releases reg_rst_n last and order 1 releases rst_n
  // last. Order 2 asserts reg_rst_n after rst_n has risen but before sample 0, while the core reset is
  // still held by its synchronizer.
  task automatic cdc_both_resets(input int k, input int order);
    logic [7:0]  addr;
    logic [31:0] value;
    logic [31:0] data;
    addr = carrier_addr(4, O_FREQ);
    value = 32'hC300_0000 | 32'(k << 8) | 32'(order);
    host_abort_enable = 1'b1;
    fork
      reg_store(addr, value, data);
      begin
        wait (reg_req);
        repeat (k) @(negedge clk);
        rst_n = 1'b0;
        rst_fall_ns = $realtime;
        if (order == 2) begin
          #(RESET_NS);
          @(negedge clk);
          release_core_reset();
          while (edge_count < sample_edge0 - 1)
            @(negedge clk);
        end
        else
          @(negedge reg_clk);
        reg_rst_n = 1'b0;
      end
    join
    host_abort_enable = 1'b0;
    if (!host_aborted)
      cdc_acked = cdc_acked + 1;

    #(RESET_NS);
    case (order)
      0: begin
        @(negedge clk);
        release_core_reset();
        wait_clocks(10);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      1: begin
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        wait_clocks(10);
        release_core_reset();
      end
      default: begin
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    endcase
    check_read(addr, 32'h0, 32'hFFFF_FFFF,
               $sformatf("register after a write cut by both resets (%0d cycles in, order %0d)", k, order));
  endtask

  task automatic test_reg_cdc();
    logic [31:0] data;
    logic [31:0] current;
    int          clk_cycles;
    int          reg_cycles;
    stim_mode = STIM_QUIET;

    // length of an undisturbed transfer
    reg_store(carrier_addr(2, O_FREQ), 32'h1234_5678, data);
    clk_cycles = $rtoi((host_done_ns - host_req_ns) / period_ns) + 2;
    reg_cycles = $rtoi((host_done_ns - host_req_ns) / (2.0 * REG_HALF_NS)) + 1;
    $display("transfer: %0d clk cycles, %0d reg_clk cycles from request to acknowledge low", clk_cycles, reg_cycles);

    for (int k = 0; k <= clk_cycles; k++)
      for (int kind = 0; kind < 3; kind++)
        cdc_core_reset(k, kind);

    reg_read(carrier_addr(3, O_FREQ), current);
    for (int k = 0; k <= reg_cycles; k++)
      for (int kind = 0; kind < 2; kind++)
        cdc_port_reset(k, kind, current);
    $display("core resets: %0d acknowledges seen before the reset, %0d during it, %0d after it",
             cdc_before, cdc_during, cdc_after);
    $display("register-port resets: %0d of %0d requests cut", cdc_cut, 2 * (reg_cycles + 1));

    for (int k = 0; k <= clk_cycles; k++)
      for (int order = 0; order < 3; order++)
        cdc_both_resets(k, order);
    $display("both resets: %0d of %0d writes acknowledged before the port reset", cdc_acked, 3 * (clk_cycles + 1));
  endtask

  // TEST: REGISTER MAP

  task automatic test_regmap();
    logic [31:0] values [0:127];
    logic [31:0] data;
    logic [31:0] patterns [0:3];
    logic [7:0]  addr;
    int          delays [0:14];
    int          bin_values [0:5];
    stim_mode = STIM_QUIET;

    // reset values and unmapped addresses
    for (int a = 0; a < 256; a++) begin
      if (8'(a) == A_FILL)
        check_fill("FILL at reset");
      else
        check_read(8'(a), is_mapped(8'(a)) ? reset_value(8'(a)) : 32'h0, 32'hFFFF_FFFF, "reset value");
    end

    // RW fields
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    for (int a = 0; a < 128; a++)
      if (is_rw(8'(a)))
        for (int p = 0; p < 4; p++)
          check_write(8'(a), patterns[p] ^ {24'h0, 8'(a)}, written_value(8'(a), patterns[p] ^ {24'h0, 8'(a)}), "RW field");

    // clamps
    delays = '{0, 15, 16, 17, 4097, 8111, 8112, 8113, 8127, 8128, 8129, 8191, 32'h2005, 32'hFFFF_E000, 32'hFFFF_FFFF};
    foreach (delays[d])
      check_write(A_DELAY, 32'(delays[d]), written_value(A_DELAY, 32'(delays[d])), "DELAY clamp");
    bin_values = '{0, 8, 1, 7, 32'hFFFF_FFF8, 3};
    for (int c = 0; c < CARRIERS; c++)
      foreach (bin_values[b])
        check_write(carrier_addr(c, O_BIN), 32'(bin_values[b]), written_value(carrier_addr(c, O_BIN), 32'(bin_values[b])), "BIN clamp");

    // RO registers ignore writes
    check_write(A_ID, 32'h0, ID_VALUE, "ID write");
    reg_store(A_FILL, 32'h0, data);
    check_fill("FILL after a write");

    // no alias: unique values everywhere, then every other address written
    write_patterns(2, values);
    for (int a = 0; a < 256; a++) begin
      addr = 8'(a);
      if (is_rw(addr) || addr == A_STATUS || addr == A_FILL || addr == A_ID ||
          (is_carrier_reg(addr) && int'(addr[3:0]) == O_CSTATUS))
        continue;
      reg_store(addr, 32'hFFFF_FFFF, data);
      if (data != 32'h0)
        fail($sformatf("write to unmapped 0x%02h acknowledged with %h", addr, data));
    end
    compare_rw(values, "after writes to unmapped addresses");
    for (int a = 0; a < 256; a++)
      if (!is_mapped(8'(a)))
        check_read(8'(a), 32'h0, 32'hFFFF_FFFF, "unmapped read");

    // back to defaults for the status tests
    core_reset_pulse();
    check_reset_values("after a core reset");

    // CSTATUS lock bits are RO, and stay clear on a quiet input with no strobe
    for (int c = 0; c < CARRIERS; c++)
      check_write(carrier_addr(c, O_CSTATUS), 32'hFFFF_FFFF, 32'h0, "CSTATUS write on a quiet input");

    // CSTATUS.drop
    ready_mode = READY_LOW;
    wait_clocks(100);
    ready_mode = READY_HIGH;
    wait_clocks(40);
    for (int c = 0; c < CARRIERS; c++) begin
      check_read(carrier_addr(c, O_CSTATUS), 32'h200, 32'hFFFF_FFFF, "CSTATUS after a long stop");
      check_write(carrier_addr(c, O_CSTATUS), 32'h100, 32'h200, "CSTATUS write of 1 to saturated only");
      check_write(carrier_addr(c, O_CSTATUS), 32'h200, 32'h0, "CSTATUS.drop cleared");
    end

    // CSTATUS.saturated: the gain climbs on a quiet input, then a strong tone clips
    check_write(carrier_addr(0, O_AGC), 32'h7FFF, 32'h7FFF, "AGC target for clipping");
    wait_clocks(500);
    tone_at_bin(1, 6000.0);
    stim_mode = STIM_TONE;
    wait_clocks(300);
    stim_mode = STIM_QUIET;
    wait_clocks(200);
    check_read(carrier_addr(0, O_CSTATUS), 32'h100, 32'h300, "CSTATUS.saturated after clipping");
    check_write_masked(carrier_addr(0, O_CSTATUS), 32'h200, 32'h100, 32'h300, "CSTATUS write of 1 to drop only");
    check_write_masked(carrier_addr(0, O_CSTATUS), 32'h100, 32'h0, 32'h300, "CSTATUS.saturated cleared");
    for (int c = 3; c < CARRIERS; c++)
      check_read(carrier_addr(c, O_CSTATUS), 32'h0, 32'h300, "CSTATUS of carriers far from the tone");

    // STATUS.adc_gap
    force_gap = 2;
    wait_clocks(4);
    check_read(A_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a gap");
    check_write(A_STATUS, 32'h0, 32'h1, "STATUS write of 0");
    check_write(A_STATUS, 32'hFFFF_FFFE, 32'h1, "STATUS write of 1 to strobe_seen only");
    hold_gap = 1'b1;
    check_write(A_STATUS, 32'h1, 32'h1, "adc_gap cleared while adc_valid is low");
    hold_gap = 1'b0;
    wait_clocks(2);
    check_write(A_STATUS, 32'h1, 32'h0, "adc_gap cleared");

    // STATUS.strobe_seen
    force_strobe = 1;
    wait_clocks(3);
    check_read(A_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after a strobe");
    check_write(A_STATUS, 32'h1, 32'h2, "STATUS write of 1 to adc_gap only");
    force_strobe = 1000;
    check_write(A_STATUS, 32'h2, 32'h2, "strobe_seen cleared during strobes");
    force_strobe = 0;
    wait_clocks(2);
    check_write(A_STATUS, 32'h2, 32'h0, "strobe_seen cleared");

    // FILL saturates
    wait_sample(FILL_MAX + 100);
    check_read(A_FILL, FILL_MAX, 32'hFFFF_FFFF, "FILL after 8192 samples");
  endtask

  // TEST: DELAY CHANGES

  task automatic test_delay();
    logic [31:0] data;
    int          steps [0:23];
    int          first;
    int          counts [0:7];
    int          value;
    tones(1000.0);
    stim_mode = STIM_TONE;
    wait_sample(200);

    // parity steps and extremes, before and after the line has filled
    steps = '{17, 18, 8112, 8111, 16, 8191, 4001, 4000, 0, 4097, 33, 32,
              8111, 16, 8112, 17, 5000, 5003, 8112, 8110, 16, 19, 8112, 16};
    foreach (steps[s]) begin
      check_write(A_DELAY, 32'(steps[s]), written_value(A_DELAY, 32'(steps[s])), "DELAY step");
      first = now_sample + 100;
      check_rate(first, 400, 6'h3F, $sformatf("after DELAY <= %0d", steps[s]));
      if (s == 11)
        wait_sample(FILL_MAX + 200);
    end

    // a write every few hops, in every phase of the hop
    first = now_sample;
    for (int c = 0; c < 8; c++)
      counts[c] = words_total[c];
    for (int n = 0; n < 48; n++) begin
      value = (n % 3 == 0) ? $urandom_range(40, 0) : (n % 3 == 1) ? $urandom_range(8191, 8080) : $urandom_range(8191, 0);
      reg_store(A_DELAY, 32'(value), data);
      if (data != written_value(A_DELAY, 32'(value)))
        fail($sformatf("DELAY <= %0d acknowledged with %0d", value, data));
      wait_clocks($urandom_range(9, 0));
    end
    first = now_sample - first;
    for (int c = 0; c < CARRIERS; c++)
      if (words_total[c] - counts[c] < first / 10 - 2 || words_total[c] - counts[c] > first / 10 + 2)
        fail($sformatf("carrier %0d gave %0d words in %0d samples of DELAY writes", c, words_total[c] - counts[c], first));
    check_rate(now_sample + 100, 400, 6'h3F, "after the DELAY writes");
    $display("%0d DELAY steps and 48 quick writes, rate checked after each step", $size(steps));
    for (int c = 0; c < CARRIERS; c++)
      check_read(carrier_addr(c, O_CSTATUS), 32'h0, 32'h200, "CSTATUS.drop after DELAY changes");
  endtask

  // TEST: FILL

  task automatic test_fill();
    logic [31:0] data;
    int          change;
    int          nonzero [0:7];
    run_case("fill_d16");

    // a fresh line with DELAY raised to the maximum early
    tones(1200.0);
    stim_mode = STIM_TONE;
    clear_stream_state();
    core_reset_pulse();
    data = 0;
    while (int'(data) < 300)
      reg_read(A_FILL, data);
    for (int c = 0; c < CARRIERS; c++)
      if (words_nonzero[c] == 0)
        fail($sformatf("carrier %0d gave no nonzero word before the DELAY change", c));
    check_write(A_DELAY, 32'(DELAY_MAX), 32'(DELAY_MAX), "DELAY raised");
    change = now_sample;
    $display("DELAY %0d written at sample %0d, FILL %0d", DELAY_MAX, change, data);

    // all taps unwritten until hop 1015
    zero_from = change + LATENCY_MARGIN;
    zero_until = DELAY_MAX;
    zero_check_on = 1'b1;
    wait_sample(DELAY_MAX + 64 + LATENCY_MARGIN);
    zero_check_on = 1'b0;
    if (zero_checked < (zero_until - zero_from) / 2)
      fail($sformatf("only %0d words seen in the zero window", zero_checked));
    $display("%0d zero words checked between samples %0d and %0d", zero_checked, zero_from, zero_until);

    // signal again once the window is written
    for (int c = 0; c < CARRIERS; c++)
      nonzero[c] = words_nonzero[c];
    wait_sample(DELAY_MAX + 64 + LATENCY_MARGIN + 800);
    for (int c = 0; c < CARRIERS; c++)
      if (words_nonzero[c] - nonzero[c] < 60)
        fail($sformatf("carrier %0d gave %0d nonzero words after the line filled", c, words_nonzero[c] - nonzero[c]));
    check_read(A_FILL, FILL_MAX, 32'hFFFF_FFFF, "FILL after the line filled");
  endtask

  // TEST: STROBES AND LOCKS

  task automatic check_locks(input logic [31:0] bit_mask, input logic [5:0] carriers, input string what);
    for (int c = 0; c < CARRIERS; c++)
      if (carriers[c])
        check_read(carrier_addr(c, O_CSTATUS), bit_mask, bit_mask, $sformatf("%s of carrier %0d", what, c));
  endtask

  task automatic test_strobe_770();
    logic [31:0] enabled;
    int          count;
    pair_a = 0;
    pair_b = 5;
    run_case("strobe_770");
    count = pair_count_a < pair_count_b ? pair_count_a : pair_count_b;
    if (count < 100)
      fail($sformatf("too few words from carriers 0 and 5 (%0d, %0d)", pair_count_a, pair_count_b));
    for (int k = 0; k < count; k++)
      if (pair_words_a[k] != pair_words_b[k]) begin
        fail($sformatf("carriers 0 and 5 differ at their word %0d: %h against %h", k, pair_words_a[k], pair_words_b[k]));
        break;
      end
    $display("carriers 0 and 5: %0d words compared with each other", count);
    reg_read(A_ENABLE, enabled);
    check_locks(32'h2, enabled[5:0], "CSTATUS.timing_lock");
  endtask

  task automatic test_freq_lock();
    logic [31:0] bin;
    int          carrier;
    run_case("freq_lock");
    carrier = -1;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      reg_read(carrier_addr(c, O_BIN), bin);
      if (case_mask[c] && bin == 2)
        carrier = c;
    end
    if (carrier < 0)
      fatal("freq_lock: no compared carrier on bin 2");
    check_locks(32'h1, 6'(1 << carrier), "CSTATUS.phase_lock");

    // bin samples of a few units, derotation sums on the rounding edge
    run_case("faint");
  endtask

  // A strobe period that drifts beyond the delay loop's pull holds G at its lower bound.
  task automatic test_strobe_800();
    run_case("strobe_800");
    run_case("strobe_drift");
  endtask

  // TEST: BACKPRESSURE

  task automatic test_backpressure();
    int          stop;
    int          lost_total;
    case_load("backpressure");
    case_start();

    // short stops, nothing lost
    wait_sample(case_q);
    ready_mode = READY_STOPS;
    stop = case_n * 2 / 3;
    watch_locks(stop - 400);
    ready_mode = READY_HIGH;
    $display("%0d stops of up to %0d cycles, %0d words compared", ready_stops, ready_longest, exp_ptr);
    if (ready_stops < 50)
      fail("too few stops");
    for (int c = 0; c < CARRIERS; c++)
      check_read(carrier_addr(c, O_CSTATUS), 32'h0, 32'h200, "CSTATUS.drop after short stops");

    // a long stop: words lost, the rest in order
    wait_sample(stop);
    cmp_mode = CMP_SUBSEQUENCE;
    ready_mode = READY_LOW;
    wait_clocks(200);
    ready_mode = READY_HIGH;
    case_wait_end();
    check_case_locks(1'b1);
    lost_total = 0;
    for (int c = 0; c < CARRIERS; c++) begin
      lost_total = lost_total + lost[c];
      if (case_mask[c])
        check_read(carrier_addr(c, O_CSTATUS), lost[c] > 0 ? 32'h200 : 32'h0, 32'h200,
                   $sformatf("CSTATUS.drop of carrier %0d (%0d words lost)", c, lost[c]));
    end
    $display("%0d words lost in the long stop", lost_total);
    if (lost_total == 0)
      fail("the long stop lost no word");
    for (int c = 0; c < CARRIERS; c++)
      check_write_masked(carrier_addr(c, O_CSTATUS), 32'h200, 32'h0, 32'h200, "CSTATUS.drop cleared");

    // stops of up to 25 cycles at every offset of the output pattern
    test_stream_stops();
  endtask

  // TEST: STREAM STOPS

  localparam int STOP_LONGEST = 25;           // longest stop that must lose no word
  localparam int PATTERN_CYCLES = 40;         // five hops
  localparam int PATTERN_WORDS = 24;          // words of six carriers in five hops
  localparam int STOPS_MAX = 1 + STOP_LONGEST * PATTERN_CYCLES;
  localparam int SWEEP_FROM = 480;
  localparam int ALIGN_WINDOW = 64;           // reference words searched for the next word of the run with stops

  int          stop_from [0:STOPS_MAX-1];
  int          stop_cycles [0:STOPS_MAX-1];
  int          stop_lost [0:STOPS_MAX-1];
  int          first_lost [0:STOPS_MAX-1];    // reference index of the first word lost in the stop
  int          stop_count = 0;
  int          lost_unplaced = 0;             // words lost before the first stop

  function automatic void plan_stop(input int from, input int cycles);
    stop_from[stop_count] = from;
    stop_cycles[stop_count] = cycles;
    stop_lost[stop_count] = 0;
    first_lost[stop_count] = -1;
    stop_count = stop_count + 1;
    for (int s = from; s < from + cycles; s++)
      stop_plan[s] = 1'b1;
  endfunction

  function automatic string stop_text(input int k);
    return $sformatf("stop %0d (edges %0d to %0d, %0d cycles)", k, stop_from[k], stop_from[k] + stop_cycles[k] - 1,
                     stop_cycles[k]);
  endfunction

  function automatic string word_text(input logic [34:0] word);
    return $sformatf("c%0d %h %h", word[34:32], word[31:16], word[15:0]);
  endfunction

  // Whether the reference run took a word on the edge of sample s
  function automatic bit reference_takes(input int s);
    int low;
    int high;
    int middle;
    low = 0;
    high = run_counts[0] - 1;
    while (low <= high) begin
      middle = (low + high) / 2;
      if (run_samples[0][middle] == s)
        return 1'b1;
      if (run_samples[0][middle] < s)
        low = middle + 1;
      else
        high = middle - 1;
    end
    return 1'b0;
  endfunction

  // A lost word counts against the last stop that began at or before the edge on which the reference
  // run took it.
  function automatic void lose_word(input int index);
    int stop;
    stop = -1;
    for (int k = 0; k < stop_count; k++)
      if (stop_from[k] <= run_samples[0][index])
        stop = k;
    if (stop < 0) begin
      lost_unplaced = lost_unplaced + 1;
      fail($sformatf("word %s lost before any stop (taken on edge %0d in the reference run)",
                     word_text(run_words[0][index]), run_samples[0][index]));
      return;
    end
    if (stop_lost[stop] == 0)
      first_lost[stop] = index;
    stop_lost[stop] = stop_lost[stop] + 1;
  endfunction

  function automatic void compare_runs(input int run_end);
    int next;
    int found;
    int lost_total;
    int nonzero;
    int reference_before;
    int stopped_before;
    int lost_before;
    int extra_before;
    int bursts;
    int at_burst [1:STOP_LONGEST];
    int losing [1:STOP_LONGEST];
    int extra_samples [$];

    // The reference repeats every five hops, so 40 offsets cover every phase. Each length must have
    // stops that begin with the first word of a burst.
    for (int k = 0; k + PATTERN_WORDS < run_counts[0]; k++)
      if (run_samples[0][k] >= SWEEP_FROM && run_samples[0][k] + PATTERN_CYCLES <= run_end &&
          run_samples[0][k + PATTERN_WORDS] != run_samples[0][k] + PATTERN_CYCLES) begin
        fail($sformatf("reference run: word %0d on edge %0d, %0d words later on edge %0d, not %0d", k,
                       run_samples[0][k], PATTERN_WORDS, run_samples[0][k + PATTERN_WORDS],
                       run_samples[0][k] + PATTERN_CYCLES));
        break;
      end
    bursts = 0;
    for (int s = SWEEP_FROM; s < SWEEP_FROM + PATTERN_CYCLES; s++)
      if (reference_takes(s) && !reference_takes(s - 1))
        bursts = bursts + 1;
    for (int cycles = 1; cycles <= STOP_LONGEST; cycles++)
      at_burst[cycles] = 0;
    for (int k = 1; k < stop_count; k++)
      if (reference_takes(stop_from[k]) && !reference_takes(stop_from[k] - 1))
        at_burst[stop_cycles[k]] = at_burst[stop_cycles[k]] + 1;
    for (int cycles = 1; cycles <= STOP_LONGEST; cycles++)
      if (at_burst[cycles] == 0)
        fail($sformatf("no stop of %0d cycles began at a burst", cycles));
    $display("reference run: %0d bursts in every %0d cycles, %0d to %0d stops of each length begin at one",
             bursts, PATTERN_CYCLES, at_burst.min()[0], at_burst.max()[0]);
    if (reference_takes(stop_from[0]) && !reference_takes(stop_from[0] - 1))
      $display("%s began at a burst", stop_text(0));
    else
      $display("%s did not begin at a burst", stop_text(0));
    nonzero = 0;
    for (int k = 0; k < run_counts[0]; k++)
      if (run_words[0][k][31:0] != 0)
        nonzero = nonzero + 1;
    if (nonzero < run_counts[0] / 2)
      fail($sformatf("reference run: only %0d of %0d words nonzero", nonzero, run_counts[0]));

    // The run with stops is aligned on the reference run. A reference word that it skips is lost, and a
    // word of its own that is not among the next reference words is extra or out of order.
    lost_unplaced = 0;
    next = 0;
    for (int k = 0; k < run_counts[1]; k++) begin
      found = next;
      while (found < run_counts[0] && found < next + ALIGN_WINDOW && run_words[0][found] != run_words[1][k])
        found = found + 1;
      if (found >= run_counts[0] || found >= next + ALIGN_WINDOW) begin
        extra_samples.push_back(run_samples[1][k]);
        fail($sformatf("word %s on edge %0d of the run with stops is not next in the reference run",
                       word_text(run_words[1][k]), run_samples[1][k]));
        continue;
      end
      while (next < found) begin
        lose_word(next);
        next = next + 1;
      end
      next = found + 1;
    end
    if (next < run_counts[0])
      fail($sformatf("%0d words of the reference run did not leave by edge %0d, the first %s", run_counts[0] - next,
                     run_end, word_text(run_words[0][next])));

    // lost words by stop and by length
    lost_total = lost_unplaced;
    for (int cycles = 1; cycles <= STOP_LONGEST; cycles++)
      losing[cycles] = 0;
    for (int k = 0; k < stop_count; k++)
      if (stop_lost[k] > 0) begin
        lost_total = lost_total + stop_lost[k];
        losing[stop_cycles[k]] = losing[stop_cycles[k]] + 1;
        fail($sformatf("%s: %0d lost, the first %s (taken on edge %0d in the reference run)", stop_text(k),
                       stop_lost[k], word_text(run_words[0][first_lost[k]]), run_samples[0][first_lost[k]]));
      end
    for (int cycles = 1; cycles <= STOP_LONGEST; cycles++)
      if (losing[cycles] > 0)
        $display("stops of %0d cycles: %0d of %0d lost words", cycles, losing[cycles], PATTERN_CYCLES);

    // every stop from a drained stream
    reference_before = 0;
    stopped_before = 0;
    lost_before = lost_unplaced;
    extra_before = 0;
    for (int k = 0; k < stop_count; k++) begin
      while (reference_before < run_counts[0] && run_samples[0][reference_before] < stop_from[k])
        reference_before = reference_before + 1;
      while (stopped_before < run_counts[1] && run_samples[1][stopped_before] < stop_from[k])
        stopped_before = stopped_before + 1;
      while (extra_before < extra_samples.size() && extra_samples[extra_before] < stop_from[k])
        extra_before = extra_before + 1;
      if (stopped_before - extra_before + lost_before != reference_before)
        fail($sformatf("%s began with %0d words still held that the reference run had passed", stop_text(k),
                       reference_before - stopped_before + extra_before - lost_before));
      lost_before = lost_before + stop_lost[k];
    end
    $display("%0d stops, %0d words in the reference run, %0d in the run with stops, %0d lost, %0d extra",
             stop_count, run_counts[0], run_counts[1], lost_total, extra_samples.size());
  endfunction

  task automatic test_stream_stops();
    int    from;
    int    spacing;
    int    run_end;
    string run_name;

    // random samples with no strobe and no register write
    for (int s = 0; s < 65536; s++)
      stim_mem[s] = {2'b01, 14'($urandom)};
    case_n = 65536;
    stim_mode = STIM_CASE;

    // The stop on edges 80 to 98, then 40 stops of each length. A spacing coprime with 40 starts them at 40
    // different offsets, and the stream drains within twice the length plus 20 cycles.
    for (int s = 0; s < 65536; s++)
      stop_plan[s] = 1'b0;
    stop_count = 0;
    plan_stop(80, 19);
    from = SWEEP_FROM;
    for (int cycles = 1; cycles <= STOP_LONGEST; cycles++) begin
      spacing = 3 * cycles + 20;
      while (spacing % 2 == 0 || spacing % 5 == 0)
        spacing = spacing + 1;
      for (int k = 0; k < PATTERN_CYCLES; k++) begin
        plan_stop(from, cycles);
        from = from + spacing;
      end
    end
    run_end = from + 200;
    if (run_end >= case_n)
      fatal($sformatf("stream stops: the runs need %0d samples", run_end));

    // reference run with the sink always ready, then the run with stops, each from a core reset
    for (int run = 0; run < 2; run++) begin
      ready_mode = READY_HIGH;
      core_reset_pulse();
      wait_clocks(1);
      run_counts[run] = 0;
      record_run = run;
      if (run == 1) begin
        ready_mode = READY_PLAN;
        wait_sample(stop_from[0] + stop_cycles[0] + 20);
        for (int c = 0; c < CARRIERS; c++)
          check_read(carrier_addr(c, O_CSTATUS), 32'h0, 32'h200,
                     $sformatf("CSTATUS.drop of carrier %0d after the stop on edges 80 to 98", c));
        if (now_sample >= SWEEP_FROM)
          fatal($sformatf("stream stops: CSTATUS reads ran to sample %0d", now_sample));
      end
      wait_sample(run_end);
      record_run = -1;
      run_name = "the run with stops";
      if (run == 0)
        run_name = "the reference run";
      for (int c = 0; c < CARRIERS; c++)
        check_read(carrier_addr(c, O_CSTATUS), 32'h0, 32'h200,
                   $sformatf("CSTATUS.drop of carrier %0d after %s", c, run_name));
    end
    ready_mode = READY_HIGH;
    compare_runs(run_end);
  endtask

  // TEST: GAPS AND ENABLES

  task automatic test_gaps_enable();
    logic [31:0] enabled;
    logic [31:0] data;
    logic [5:0]  untouched;
    int          off;
    int          moved;
    int          bin;
    case_load("gaps");
    case_start();

    // the two highest enabled carriers are touched, compared ones last
    reg_read(A_ENABLE, enabled);
    off = -1;
    moved = -1;
    for (int pass = 0; pass < 2; pass++)
      for (int c = CARRIERS - 1; c >= 0; c--)
        if (enabled[c] && case_mask[c] == pass[0] && c != off && c != moved) begin
          if (off < 0)
            off = c;
          else if (moved < 0)
            moved = c;
        end
    untouched = case_mask & ~6'(1 << off) & ~6'(1 << moved);
    if (off < 0 || moved < 0 || untouched == 0)
      fatal($sformatf("gaps: cannot choose carriers (ENABLE %h, mask %h)", enabled, case_mask));
    $display("carrier %0d disabled and enabled again, carrier %0d moved to another bin", off, moved);

    watch_locks(case_n / 2);
    skip_mask = 6'(1 << off) | 6'(1 << moved);
    check_write(A_ENABLE, enabled & ~32'(1 << off), enabled & ~32'(1 << off), "carrier disabled");
    forbid_from = now_sample + LATENCY_MARGIN;
    forbid_mask = 8'(1 << off);
    wait_sample(forbid_from + 800);
    if (last_word_sample[off] >= forbid_from)
      fail($sformatf("carrier %0d kept sending after it was disabled", off));
    forbid_mask = '0;
    check_write(A_ENABLE, enabled, enabled, "carrier enabled again");
    check_rate(now_sample + LATENCY_MARGIN, 400, enabled[5:0], "after the carrier was enabled again");

    reg_read(carrier_addr(moved, O_BIN), data);
    bin = int'(data) % 7 + 1;
    check_write(carrier_addr(moved, O_BIN), 32'(bin), 32'(bin), "BIN changed");
    check_rate(now_sample, 400, enabled[5:0], "after the BIN change");
    case_wait_end();
    case_end_checks(1'b0);
  endtask

  // MAIN

  initial begin
    #1;
    $display("test %s, clk period %0.4f ns", test_name, period_ns);
    power_up();
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "reg_cdc": test_reg_cdc();
      "regmap": test_regmap();
      "delay": test_delay();
      "fill": test_fill();
      "fill_dmax": run_case("fill_dmax");
      "strobe_770": test_strobe_770();
      "strobe_800": test_strobe_800();
      "freq_lock": test_freq_lock();
      "backpressure": test_backpressure();
      "gaps_enable": test_gaps_enable();
      default: fatal({"unknown test ", test_name});
    endcase
    wait_clocks(10);
    finish_test();
  end

endmodule
