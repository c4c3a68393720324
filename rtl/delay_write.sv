// Delay-line write pointer, fill count and port 0 writes.
module delay_write (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_live,
  input  logic signed [13:0] sample,
  output logic [12:0]        write_index,
  output logic [13:0]        fill,
  output logic [7:0]         wr_enable,
  output logic [8:0]         wr_row,
  output logic [31:0]        wr_word
);

  logic signed [13:0] even_sample;  // first sample of the pair

  // POINTER AND FILL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      fill <= '0;
    end else if (sample_live) begin
      write_index <= write_index + 13'd1;
      if (!fill[13]) begin
        fill <= fill + 14'd1;
      end
    end
  end

  // WORD PACKING
  always_ff @(posedge clk) begin
    even_sample <= sample;
  end

  assign wr_word = {{2{sample[13]}}, sample, {2{even_sample[13]}}, even_sample};

  // PORT 0 WRITE
  // The pair is written while its odd sample is in the capture register. An odd index
  // implies a live line, so it needs no further qualifier.
  assign wr_row = {write_index[12:6], write_index[2:1]};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      wr_enable[b] = write_index[0] && write_index[5:3] == 3'(b);
    end
  end

endmodule
