// Formal model of the clock gate cell for the stream's control proof: the
// gated clock is clk itself. Only the entries' data flops sit behind the
// gates, and no control signal (pointers, count, tx_valid) reads them, so
// the stub does not change what the proof covers.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule
