// SRAM stand-in for the scan shift test.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  // The macros are deselected in shift, so their outputs are left unknown,
  // and any flop that loads D instead of SCD picks up X. The kit's model
  // declares its array after first use, which Icarus rejects.
  assign dout0 = 32'bx;
  assign dout1 = 32'bx;

endmodule
