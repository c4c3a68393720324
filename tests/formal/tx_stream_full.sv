// Properties of the carrier stream's control, proved by k-induction from a
// core reset with free inputs (scan shift not modelled):
//   - the buffer never holds more than its 20 entries;
//   - the buffer holds words only while a word is presented (tx_valid);
//   - so the full flag equals count == 20 alone, which makes the mutant
//     that holds tx_valid at 1 in the full flag equivalent.
module tx_stream_full (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        word_valid,
  input logic [2:0]  word_carrier,
  input logic [15:0] word_i,
  input logic [15:0] word_q,
  input logic        tx_ready
);
  logic        tx_valid;
  logic [15:0] tx_i;
  logic [15:0] tx_q;
  logic [2:0]  tx_carrier;
  logic [5:0]  drop_event;

  tx_stream dut (.*);

  logic first = 1'b1;
  always @(posedge clk) first <= 1'b0;
  always @* if (first) assume (!rst_n);

  always @* if (!first && rst_n) begin
    assert (dut.count <= 5'd20);
    assert (dut.count == 5'd0 || tx_valid);
    assert (dut.full == (dut.count == 5'd20));
  end
endmodule
