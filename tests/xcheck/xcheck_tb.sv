`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_HALF = 6.5104;
  localparam real REG_CLK_HALF = 20.0;
  localparam int RESET_NS = 200;
  localparam int STROBE_PERIOD = 800;
  localparam int MAX_MESSAGES = 10;

  localparam logic [7:0] ADDR_DELAY = 8'h02;
  localparam logic [7:0] ADDR_FILL = 8'h04;
  localparam int DELAY_MAX = 8128;

  // STARTUP_CYCLES runs the start-up check alone: no frame strobe at all, the
  // macros' read pins checked as well, and a timeout to match.
`ifdef STARTUP_CYCLES
  localparam bit STROBES = 1'b0;
  localparam real TIMEOUT_NS = (`STARTUP_CYCLES + 10000) * 2.0 * CLK_HALF;
`else
  localparam bit STROBES = 1'b1;
  localparam real TIMEOUT_NS = 150000.0;
`endif

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [13:0] adc_data = '0;
  logic        adc_valid = 1'b1;
  logic        frame_strobe = 1'b0;
  logic        tx_valid;
  logic        tx_ready = 1'b1;
  logic [15:0] tx_i;
  logic [15:0] tx_q;
  logic [2:0]  tx_carrier;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ddc_rx dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  // TONE AT BIN 2 CENTRE
  logic signed [13:0] tone [0:7];
  int unsigned cycle = 0;

  initial begin
    for (int n = 0; n < 8; n++)
      tone[n] = $rtoi($floor(2000.0 * $sin(2.0 * 3.14159265358979 * n / 8.0) + 0.5));
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
    adc_data <= tone[cycle % 8];
    frame_strobe <= STROBES && (cycle % STROBE_PERIOD) == STROBE_PERIOD - 1;
  end

  // OUTPUT CHECKS
  string phase = "reset";
  bit armed = 1'b0;
  int errors = 0;
  int words = 0;
  int nonzero_words = 0;
  int phase_start = 0;
  int first_word = -1;
  int first_nonzero = -1;
  int last_nonzero = -1;

  task automatic report_error(input string what);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("ERROR %0t ns [%s] %s", $time, phase, what);
  endtask

  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown(tx_valid))
        report_error($sformatf("tx_valid is %b", tx_valid));
      // Icarus 13 gives 1 for $isunknown of a concatenation wider than 32 bits, so each port
      // is tested alone.
      else if (tx_valid && ($isunknown(tx_i) || $isunknown(tx_q) || $isunknown(tx_carrier)))
        report_error($sformatf("word unknown: carrier %b i %h q %h", tx_carrier, tx_i, tx_q));
      if (tx_valid === 1'b1 && tx_ready) begin
        words++;
        if (first_word < 0)
          first_word = cycle - phase_start;
        if (tx_i !== '0 || tx_q !== '0) begin
          nonzero_words++;
          if (first_nonzero < 0)
            first_nonzero = cycle - phase_start;
          last_nonzero = cycle - phase_start;
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (armed) begin
      if ($isunknown(reg_ack))
        report_error($sformatf("reg_ack is %b", reg_ack));
      else if (reg_ack && $isunknown(reg_rdata))
        report_error($sformatf("reg_rdata unknown: %h", reg_rdata));
    end
  end

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    rdata = reg_rdata;
    reg_req = 1'b0;
    if (waited >= 100)
      report_error($sformatf("no acknowledge for address %h", addr));
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
    if (waited >= 100)
      report_error($sformatf("acknowledge stuck for address %h", addr));
  endtask

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic start_phase(input string name);
    phase = name;
    phase_start = cycle;
    words = 0;
    nonzero_words = 0;
    first_word = -1;
    first_nonzero = -1;
    last_nonzero = -1;
  endtask

  task automatic expect_words(input int minimum, input bit any_nonzero);
    $display("[%s] %0d words, %0d nonzero, first word at cycle %0d, nonzero from cycle %0d to %0d",
             phase, words, nonzero_words, first_word, first_nonzero, last_nonzero);
    if (words < minimum)
      report_error($sformatf("only %0d words, expected at least %0d", words, minimum));
    if (any_nonzero && nonzero_words == 0)
      report_error("tone never reached the stream");
    if (!any_nonzero && nonzero_words != 0)
      report_error($sformatf("%0d nonzero words where zero was expected", nonzero_words));
  endtask

`ifdef STARTUP_CYCLES
  // READ PINS OF THE MACROS
  // The chip selects must be known in every cycle once the core reset has been
  // released, and the read addresses from the first read of any bank on, whether
  // or not their port is selected. Before that first read the hop-start registers,
  // which have no reset, are still unloaded, so an unknown address there is only
  // counted.
  bit pins_armed = 1'b0;
  bit reads_started = 1'b0;
  int pin_checks = 0;
  int early_unknown = 0;

  task automatic check_read_pins(input int bank, input logic [8:0] addr, input logic csb);
    if ($isunknown(csb))
      report_error($sformatf("bank %0d csb1 unknown", bank));
    else if ($isunknown(addr) && (reads_started || !csb))
      report_error($sformatf("bank %0d addr1 unknown: %b (csb1 %b)", bank, addr, csb));
    else if ($isunknown(addr))
      early_unknown++;
  endtask

  // A flat netlist written from the layout (FLAT_NETLIST) names each macro
  // by its whole path, as one escaped identifier.
`ifdef FLAT_NETLIST
  wire [71:0] bank_addr1 = {dut.\u_bank7/u_macro .addr1, dut.\u_bank6/u_macro .addr1,
                            dut.\u_bank5/u_macro .addr1, dut.\u_bank4/u_macro .addr1,
                            dut.\u_bank3/u_macro .addr1, dut.\u_bank2/u_macro .addr1,
                            dut.\u_bank1/u_macro .addr1, dut.\u_bank0/u_macro .addr1};
  wire [7:0] bank_csb1 = {dut.\u_bank7/u_macro .csb1, dut.\u_bank6/u_macro .csb1,
                          dut.\u_bank5/u_macro .csb1, dut.\u_bank4/u_macro .csb1,
                          dut.\u_bank3/u_macro .csb1, dut.\u_bank2/u_macro .csb1,
                          dut.\u_bank1/u_macro .csb1, dut.\u_bank0/u_macro .csb1};
`else
  wire [71:0] bank_addr1 = {dut.u_bank7.u_macro.addr1, dut.u_bank6.u_macro.addr1,
                            dut.u_bank5.u_macro.addr1, dut.u_bank4.u_macro.addr1,
                            dut.u_bank3.u_macro.addr1, dut.u_bank2.u_macro.addr1,
                            dut.u_bank1.u_macro.addr1, dut.u_bank0.u_macro.addr1};
  wire [7:0] bank_csb1 = {dut.u_bank7.u_macro.csb1, dut.u_bank6.u_macro.csb1,
                          dut.u_bank5.u_macro.csb1, dut.u_bank4.u_macro.csb1,
                          dut.u_bank3.u_macro.csb1, dut.u_bank2.u_macro.csb1,
                          dut.u_bank1.u_macro.csb1, dut.u_bank0.u_macro.csb1};
`endif

  always @(negedge clk) begin
    if (pins_armed) begin
      pin_checks++;
      for (int bank = 0; bank < 8; bank++)
        check_read_pins(bank, bank_addr1[bank * 9 +: 9], bank_csb1[bank]);
      if (bank_csb1 !== 8'hFF)
        reads_started = 1'b1;
    end
  end

  // DELAY is raised at once and no strobe follows, so the offset stays at 16 and
  // nearly every word carries the tone. The run ends here.
  task automatic startup();
    logic [31:0] data;
    @(posedge clk);
    pins_armed = 1'b1;
    start_phase("startup");
    reg_access(1'b1, ADDR_DELAY, DELAY_MAX, data);
    if (data !== DELAY_MAX)
      report_error($sformatf("DELAY returned %0d", data));
    wait_cycles(`STARTUP_CYCLES);
    expect_words(`STARTUP_CYCLES / 2, 1'b1);
    if (nonzero_words < words * 9 / 10)
      report_error($sformatf("only %0d of %0d words carry the tone", nonzero_words, words));
    $display("[%s] %0d cycles with no frame strobe, read pins of 8 banks checked in %0d cycles",
             phase, `STARTUP_CYCLES, pin_checks);
    $display("[%s] %0d bank-cycles with an unknown address before the first read", phase, early_unknown);
    if (!reads_started)
      report_error("no bank was ever read");
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  endtask
`endif

  // CASES
  logic [31:0] rdata;
  int fill;

  initial begin
    $timeformat(-9, 1, "", 0);
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    armed = 1'b1;
`ifdef STARTUP_CYCLES
    startup();
`endif

    // Reset defaults, D = 16
    start_phase("d16");
    wait_cycles(2000);
    expect_words(1000, 1'b1);

    // A write held through a core reset is performed as soon as the reset ends, so every hop
    // after the reset is already taken at D = 8128.
    @(negedge clk);
    rst_n = 1'b0;
    start_phase("dmax_reset");
    fork
      begin
        #(RESET_NS);
        rst_n = 1'b1;
      end
      begin
        #(RESET_NS - 50);
        reg_access(1'b1, ADDR_DELAY, DELAY_MAX, rdata);
      end
    join
    if (rdata !== DELAY_MAX)
      report_error($sformatf("DELAY returned %0d", rdata));
    wait_cycles(3000);
    expect_words(1500, 1'b0);

    // DELAY raised at a fill of about 300
    core_reset();
    start_phase("dmax_fill300");
    fill = 0;
    while (fill < 300) begin
      reg_access(1'b0, ADDR_FILL, '0, rdata);
      fill = rdata;
    end
    reg_access(1'b1, ADDR_DELAY, DELAY_MAX, rdata);
    $display("[%s] DELAY raised at a fill of %0d", phase, fill);
    if (rdata !== DELAY_MAX)
      report_error($sformatf("DELAY returned %0d", rdata));
    wait_cycles(500);
    expect_words(300, 1'b1);

    // The window is past the written history, so the stream must settle to zero.
    start_phase("dmax_settled");
    wait_cycles(1000);
    expect_words(500, 1'b0);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("XCHECK FAIL: timeout in phase %s", phase);
    $finish;
  end

endmodule
