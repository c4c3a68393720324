// Register port handshake on reg_clk, crossing to the core as held words.
module reg_front (
  input  logic        reg_clk,     // after the test clock mux
  input  logic        reg_rst_n,   // register port reset, synchronized
  input  logic        rst_n,       // core reset pin
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,   // clk domain
  input  logic [31:0] ack_rdata    // clk domain, held
);

  // CORE RESET ON REG_CLK
  // Assertion is synchronized as well as release, and the clears below are
  // synchronous, so reg_ack and reg_rdata only move on a reg_clk edge.
  logic core_reset_meta;
  logic core_reset_sync;
  logic core_run;

  always_ff @(posedge reg_clk) begin
    core_reset_meta <= rst_n;
    core_reset_sync <= core_reset_meta;
  end

  assign core_run = test_mode ? rst_n : core_reset_sync;

  // RETURNED ACKNOWLEDGE
  logic ack_meta;
  logic ack_seen;

  always_ff @(posedge reg_clk) begin
    ack_meta <= ack_level & core_run;
    ack_seen <= ack_meta & core_run;
  end

  // REQUEST
  // A new request waits for the returned acknowledge to fall, so a level left
  // over from before a reset never completes it.
  logic start;
  logic hold_clk;

  assign start = reg_rst_n & reg_req & ~req_level & ~ack_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n)
      req_level <= 1'b0;
    else if (start)
      req_level <= 1'b1;
    else if (!reg_req)
      req_level <= 1'b0;
  end

  clock_gate u_hold_gate (
    .clk       (reg_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_write <= reg_write;
    req_addr <= reg_addr;
    req_wdata <= reg_wdata;
  end

  // ACKNOWLEDGE TO HOST
  logic ack_rise;
  logic rdata_clk;

  assign ack_rise = ack_seen & ~reg_ack;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n)
      reg_ack <= 1'b0;
    else if (!core_run)
      reg_ack <= 1'b0;
    else if (ack_rise)
      reg_ack <= 1'b1;
    else if (!ack_seen && !req_level)
      reg_ack <= 1'b0;
  end

  clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .enable    (ack_rise),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= ack_rdata;
  end

endmodule
