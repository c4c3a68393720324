// Delay-line bank around the kit 512 x 32 dual-port SRAM.
module sram_512x32 (
  input  logic        clk,
  input  logic        deselect,
  input  logic        wr_enable,
  input  logic [8:0]  wr_row,
  input  logic [31:0] wr_word,
  input  logic        rd_enable,
  input  logic [8:0]  rd_row,
  output logic [31:0] rd_word
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!(wr_enable && !deselect)),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (wr_row),
    .din0   (wr_word),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!(rd_enable && !deselect)),
    .addr1  (rd_row),
    .dout1  (rd_word)
  );

endmodule
