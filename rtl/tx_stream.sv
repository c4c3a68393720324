// Twenty-one-word carrier stream with valid/ready output from flops.
module tx_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [2:0]  word_carrier,
  input  logic [15:0] word_i,
  input  logic [15:0] word_q,
  input  logic        tx_ready,
  output logic        tx_valid,
  output logic [15:0] tx_i,
  output logic [15:0] tx_q,
  output logic [2:0]  tx_carrier,
  output logic [5:0]  drop_event
);

  // The output register is the head of the stream and holds the 21st word,
  // so the buffer behind it has 20 entries. The lane gives at most six words
  // in any eight cycles, on six consecutive cycles, so a stop of 25 cycles
  // that begins with one word presented sees at most 19 more arrive, and the
  // word that arrives on the cycle the sink takes one finds 20 held.
  localparam int ENTRIES = 20;

  typedef struct packed {
    logic [2:0]  carrier;
    logic [15:0] i;
    logic [15:0] q;
  } word_t;

  word_t       incoming;
  word_t       buffer [ENTRIES];
  logic [4:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic [4:0]  count;        // words in the buffer
  logic        full;
  logic        push;
  logic        advance;
  logic        from_buffer;
  logic        bypass;

  assign incoming = {word_carrier, word_i, word_q};

  // FLOW CONTROL
  assign full = tx_valid & (count == 5'(ENTRIES));
  assign push = word_valid & ~full;
  assign advance = ~tx_valid | tx_ready;
  assign from_buffer = advance & (count != 5'd0);
  assign bypass = advance & (count == 5'd0) & push;

  for (genvar c = 0; c < 6; c++) begin : g_drop
    assign drop_event[c] = word_valid & full & (word_carrier == 3'(c));
  end

  // BUFFER ENTRIES
  // Every push writes the entry at write_ptr, but the pointer only moves when
  // the word stays in the buffer. Keeping tx_ready out of the gate enables
  // leaves the whole cycle for the late input.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic  entry_clk;
    word_t stored;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_ptr == 5'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign buffer[e] = stored;
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
      count <= 5'd0;
    end else begin
      if (push && !bypass)
        write_ptr <= write_ptr == 5'(ENTRIES - 1) ? 5'd0 : write_ptr + 5'd1;
      if (from_buffer)
        read_ptr <= read_ptr == 5'(ENTRIES - 1) ? 5'd0 : read_ptr + 5'd1;
      count <= count + 5'(push && !bypass) - 5'(from_buffer);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_carrier <= 3'd0;
      tx_i <= 16'd0;
      tx_q <= 16'd0;
    end else if (advance) begin
      tx_valid <= from_buffer | push;
      if (from_buffer)
        {tx_carrier, tx_i, tx_q} <= buffer[read_ptr];
      else if (push)
        {tx_carrier, tx_i, tx_q} <= incoming;
    end
  end

endmodule
