// Global and carrier registers in the core clock domain.
module reg_file #(
  parameter int K = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         req_level,      // synchronized
  input  logic         req_write,      // held words from reg_clk
  input  logic [7:0]   req_addr,
  input  logic [31:0]  req_wdata,
  output logic         ack_level,
  output logic [31:0]  ack_rdata,
  input  logic         gap,
  input  logic         strobe,
  input  logic [13:0]  fill,
  input  logic [5:0]   sat_event,
  input  logic [5:0]   drop_event,
  input  logic [5:0]   phase_lock,
  input  logic [5:0]   timing_lock,
  output logic [5:0]   enable,
  output logic [12:0]  delay,
  output logic [17:0]  carrier_bin,
  output logic [191:0] freq,
  output logic [89:0]  agc_target,
  output logic [23:0]  agc_rate,
  output logic [23:0]  loop_kc,
  output logic [23:0]  loop_kpf,
  output logic [23:0]  loop_kif,
  output logic [23:0]  loop_kpt,
  output logic [23:0]  loop_kit,
  output logic [95:0]  timing_target
);

  localparam logic [31:0] ID_VALUE = 32'hDDC0_0001;
  localparam logic [12:0] DELAY_MIN = 13'd16;
  localparam logic [12:0] DELAY_MAX = 13'(8192 - 16 * K - 16);

  // ACCESS SEQUENCE
  // The write lands in the access cycle and the read for ack_rdata follows
  // one cycle later, so a write returns the value stored after the write.
  logic access;
  logic readback;
  logic write;

  assign access = req_level & ~ack_level & ~readback;
  assign write = access & req_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      readback <= access;
      ack_level <= req_level & (ack_level | readback);
    end
  end

  // ADDRESS DECODE
  logic       global_page;
  logic [5:0] carrier_page;
  logic [3:0] offset;

  assign global_page = req_addr[7:4] == 4'd0;
  assign offset = req_addr[3:0];

  always_comb begin
    for (int c = 0; c < 6; c++)
      carrier_page[c] = req_addr[7:4] == 4'(c + 1);
  end

  // CONFIGURATION CLOCK GATES
  // The gates also open while rst_n is low. Simulators that start with the
  // reset already low see no reset edge, and the gated flops then take their
  // reset values on the clock instead.
  logic resetting;

  assign resetting = ~rst_n;

  // ENABLE
  logic enable_clk;

  clock_gate u_enable_gate (
    .clk       (clk),
    .enable    (resetting | (write & global_page & (offset == 4'h1))),
    .scan_en   (scan_en),
    .gated_clk (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n)
      enable <= 6'h3F;
    else
      enable <= req_wdata[5:0];
  end

  // DELAY
  logic        delay_clk;
  logic [12:0] delay_written;

  always_comb begin
    delay_written = req_wdata[12:0];
    if (delay_written < DELAY_MIN)
      delay_written = DELAY_MIN;
    else if (delay_written > DELAY_MAX)
      delay_written = DELAY_MAX;
  end

  clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (resetting | (write & global_page & (offset == 4'h2))),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n)
      delay <= DELAY_MIN;
    else
      delay <= delay_written;
  end

  // STATUS
  // A hardware set in the clearing cycle wins over the clear.
  logic status_clear;
  logic adc_gap;
  logic strobe_seen;

  assign status_clear = write & global_page & (offset == 4'h3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_gap <= 1'b0;
      strobe_seen <= 1'b0;
    end else begin
      adc_gap <= gap | (adc_gap & ~(status_clear & req_wdata[0]));
      strobe_seen <= strobe | (strobe_seen & ~(status_clear & req_wdata[1]));
    end
  end

  // CARRIER REGISTERS
  logic [2:0]  bin_written;
  logic [31:0] carrier_word [6];

  assign bin_written = req_wdata[2:0] == 3'd0 ? 3'd1 : req_wdata[2:0];

  for (genvar c = 0; c < 6; c++) begin : g_carrier
    logic        carrier_write;
    logic        bin_clk;
    logic        freq_clk;
    logic        agc_clk;
    logic        loop_clk;
    logic        target_clk;
    logic [2:0]  bin;
    logic [31:0] step;
    logic [14:0] magnitude;
    logic [3:0]  rate;
    logic [19:0] shifts;
    logic [15:0] target;
    logic        status_write;
    logic        sat_sticky;
    logic        drop_sticky;
    logic [31:0] own_word;

    assign carrier_write = write & carrier_page[c];
    assign status_write = carrier_write & (offset == 4'h5);

    clock_gate u_bin_gate (
      .clk       (clk),
      .enable    (resetting | (carrier_write & (offset == 4'h0))),
      .scan_en   (scan_en),
      .gated_clk (bin_clk)
    );

    clock_gate u_freq_gate (
      .clk       (clk),
      .enable    (resetting | (carrier_write & (offset == 4'h1))),
      .scan_en   (scan_en),
      .gated_clk (freq_clk)
    );

    clock_gate u_agc_gate (
      .clk       (clk),
      .enable    (resetting | (carrier_write & (offset == 4'h2))),
      .scan_en   (scan_en),
      .gated_clk (agc_clk)
    );

    clock_gate u_loop_gate (
      .clk       (clk),
      .enable    (resetting | (carrier_write & (offset == 4'h3))),
      .scan_en   (scan_en),
      .gated_clk (loop_clk)
    );

    clock_gate u_target_gate (
      .clk       (clk),
      .enable    (resetting | (carrier_write & (offset == 4'h4))),
      .scan_en   (scan_en),
      .gated_clk (target_clk)
    );

    always_ff @(posedge bin_clk or negedge rst_n) begin
      if (!rst_n)
        bin <= 3'(c + 1);
      else
        bin <= bin_written;
    end

    always_ff @(posedge freq_clk or negedge rst_n) begin
      if (!rst_n)
        step <= 32'd0;
      else
        step <= req_wdata;
    end

    always_ff @(posedge agc_clk or negedge rst_n) begin
      if (!rst_n) begin
        magnitude <= 15'd8192;
        rate <= 4'd0;
      end else begin
        magnitude <= req_wdata[14:0];
        rate <= req_wdata[19:16];
      end
    end

    // kit, kpt, kif, kpf, kc from the top nibble down
    always_ff @(posedge loop_clk or negedge rst_n) begin
      if (!rst_n)
        shifts <= 20'hDA444;
      else
        shifts <= req_wdata[19:0];
    end

    always_ff @(posedge target_clk or negedge rst_n) begin
      if (!rst_n)
        target <= 16'd0;
      else
        target <= req_wdata[15:0];
    end

    // CSTATUS sticky bits
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sat_sticky <= 1'b0;
        drop_sticky <= 1'b0;
      end else begin
        sat_sticky <= sat_event[c] | (sat_sticky & ~(status_write & req_wdata[8]));
        drop_sticky <= drop_event[c] | (drop_sticky & ~(status_write & req_wdata[9]));
      end
    end

    // carrier read word, zero unless addressed
    always_comb begin
      own_word = 32'd0;
      case (offset)
        4'h0: own_word[2:0] = bin;
        4'h1: own_word = step;
        4'h2: own_word[19:0] = {rate, 1'b0, magnitude};
        4'h3: own_word[19:0] = shifts;
        4'h4: own_word[15:0] = target;
        4'h5: own_word[9:0] = {drop_sticky, sat_sticky, 6'd0, timing_lock[c], phase_lock[c]};
        default: own_word = 32'd0;
      endcase
    end

    assign carrier_word[c] = carrier_page[c] ? own_word : 32'd0;

    assign carrier_bin[3*c +: 3] = bin;
    assign freq[32*c +: 32] = step;
    assign agc_target[15*c +: 15] = magnitude;
    assign agc_rate[4*c +: 4] = rate;
    assign loop_kc[4*c +: 4] = shifts[3:0];
    assign loop_kpf[4*c +: 4] = shifts[7:4];
    assign loop_kif[4*c +: 4] = shifts[11:8];
    assign loop_kpt[4*c +: 4] = shifts[15:12];
    assign loop_kit[4*c +: 4] = shifts[19:16];
    assign timing_target[16*c +: 16] = target;
  end

  // READ
  logic [31:0] read_word;
  logic [31:0] global_word;
  logic        rdata_clk;

  always_comb begin
    global_word = 32'd0;
    case (offset)
      4'h0: global_word = ID_VALUE;
      4'h1: global_word[5:0] = enable;
      4'h2: global_word[12:0] = delay;
      4'h3: global_word[1:0] = {strobe_seen, adc_gap};
      4'h4: global_word[13:0] = fill;
      default: global_word = 32'd0;
    endcase
  end

  always_comb begin
    read_word = global_page ? global_word : 32'd0;
    for (int c = 0; c < 6; c++)
      read_word = read_word | carrier_word[c];
  end

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (readback),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    ack_rdata <= read_word;
  end

endmodule
