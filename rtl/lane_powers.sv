// Powers of the resampler fraction mu over six, lane stages 1 to 4.
module lane_powers (
  input  logic         clk,
  input  logic [15:0]  mu,    // stage 1
  output logic [13:0]  m1,    // stage 5, mu / 6
  output logic [13:0]  m2,    // mu^2 / 6
  output logic [13:0]  m3     // mu^3 / 6
);

  localparam logic [13:0] SIXTH = 14'd10923;

  // STAGE 1: MU / 6 AND MU^2 IN CARRY-SAVE FORM
  logic [29:0] m1_sum;
  logic [29:0] m1_carry;
  logic [31:0] square_sum;
  logic [31:0] square_carry;

  lane_multiply #(.A_WIDTH(16), .B_WIDTH(14), .A_SIGNED(1'b0)) u_m1 (
    .a     (mu),
    .b     (SIXTH),
    .sum   (m1_sum),
    .carry (m1_carry)
  );

  lane_multiply #(.A_WIDTH(16), .B_WIDTH(16), .A_SIGNED(1'b0)) u_square (
    .a     (mu),
    .b     (mu),
    .sum   (square_sum),
    .carry (square_carry)
  );

  logic [29:0] m1_sum_2;
  logic [29:0] m1_carry_2;
  logic [31:0] square_sum_2;
  logic [31:0] square_carry_2;

  always_ff @(posedge clk) begin
    m1_sum_2 <= m1_sum;
    m1_carry_2 <= m1_carry;
    square_sum_2 <= square_sum;
    square_carry_2 <= square_carry;
  end

  // STAGE 2: SUMS
  logic [29:0] m1_full;
  logic [31:0] square_full;
  logic [13:0] m1_3;
  logic [15:0] square_3;

  assign m1_full = m1_sum_2 + m1_carry_2;
  assign square_full = square_sum_2 + square_carry_2;

  always_ff @(posedge clk) begin
    m1_3 <= m1_full[29:16];
    square_3 <= square_full[31:16];
  end

  // STAGE 3: MU^2 / 6 AND MU^3 / 6 IN CARRY-SAVE FORM
  logic [29:0] m2_sum;
  logic [29:0] m2_carry;
  logic [29:0] m3_sum;
  logic [29:0] m3_carry;

  lane_multiply #(.A_WIDTH(16), .B_WIDTH(14), .A_SIGNED(1'b0)) u_m2 (
    .a     (square_3),
    .b     (SIXTH),
    .sum   (m2_sum),
    .carry (m2_carry)
  );

  lane_multiply #(.A_WIDTH(16), .B_WIDTH(14), .A_SIGNED(1'b0)) u_m3 (
    .a     (square_3),
    .b     (m1_3),
    .sum   (m3_sum),
    .carry (m3_carry)
  );

  logic [29:0] m2_sum_4;
  logic [29:0] m2_carry_4;
  logic [29:0] m3_sum_4;
  logic [29:0] m3_carry_4;
  logic [13:0] m1_4;

  always_ff @(posedge clk) begin
    m2_sum_4 <= m2_sum;
    m2_carry_4 <= m2_carry;
    m3_sum_4 <= m3_sum;
    m3_carry_4 <= m3_carry;
    m1_4 <= m1_3;
  end

  // STAGE 4: SUMS
  logic [29:0] m2_full;
  logic [29:0] m3_full;

  assign m2_full = m2_sum_4 + m2_carry_4;
  assign m3_full = m3_sum_4 + m3_carry_4;

  always_ff @(posedge clk) begin
    m1 <= m1_4;
    m2 <= m2_full[29:16];
    m3 <= m3_full[29:16];
  end

endmodule
