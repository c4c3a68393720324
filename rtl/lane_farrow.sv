// Cubic Farrow resampler with the per-slot sample history, lane stages 5 to 8.
module lane_farrow (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                live,       // stage 5, slot enabled
  input  logic signed [17:0]  z_i,        // stage 5, newest sample z0
  input  logic signed [17:0]  z_q,
  input  logic [13:0]         m1,         // stage 5
  input  logic [13:0]         m2,
  input  logic [13:0]         m3,
  output logic signed [17:0]  y_i,        // stage 9
  output logic signed [17:0]  y_q
);

  // SAMPLE HISTORY
  // Entry fields from bit 0: z1 I, z1 Q, z2 I, z2 Q, z3 I, z3 Q.
  logic [107:0]          history_next;
  logic [7:0][107:0]     history;
  logic signed [17:0]    z1_i;
  logic signed [17:0]    z1_q;
  logic signed [17:0]    z2_i;
  logic signed [17:0]    z2_q;
  logic signed [17:0]    z3_i;
  logic signed [17:0]    z3_q;

  assign {z3_q, z3_i, z2_q, z2_i, z1_q, z1_i} = history[5];
  assign history_next = live ? {z2_q, z2_i, z1_q, z1_i, z_q, z_i} : '0;

  lane_ring #(
    .WIDTH (108),
    .WRITE (6)
  ) u_history (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_data (history_next),
    .entry      (history)
  );

  // STAGE 5: FARROW SUMS
  logic signed [21:0] w1_i_6;
  logic signed [21:0] w2_i_6;
  logic signed [20:0] w3_i_6;
  logic signed [21:0] w1_q_6;
  logic signed [21:0] w2_q_6;
  logic signed [20:0] w3_q_6;
  logic [13:0]        m1_6;
  logic [13:0]        m2_6;
  logic [13:0]        m3_6;

  always_ff @(posedge clk) begin
    w1_i_6 <= 22'sd6 * z1_i - 22'sd3 * z2_i - 22'sd2 * z3_i - 22'(z_i);
    w2_i_6 <= 22'sd3 * z3_i - 22'sd6 * z2_i + 22'sd3 * z1_i;
    w3_i_6 <= 21'sd3 * z2_i - 21'sd3 * z1_i - 21'(z3_i) + 21'(z_i);
    w1_q_6 <= 22'sd6 * z1_q - 22'sd3 * z2_q - 22'sd2 * z3_q - 22'(z_q);
    w2_q_6 <= 22'sd3 * z3_q - 22'sd6 * z2_q + 22'sd3 * z1_q;
    w3_q_6 <= 21'sd3 * z2_q - 21'sd3 * z1_q - 21'(z3_q) + 21'(z_q);
    m1_6 <= m1;
    m2_6 <= m2;
    m3_6 <= m3;
  end

  // STAGE 6: PRODUCTS IN CARRY-SAVE FORM
  logic [35:0] p1_i_sum;
  logic [35:0] p1_i_carry;
  logic [35:0] p2_i_sum;
  logic [35:0] p2_i_carry;
  logic [34:0] p3_i_sum;
  logic [34:0] p3_i_carry;
  logic [35:0] p1_q_sum;
  logic [35:0] p1_q_carry;
  logic [35:0] p2_q_sum;
  logic [35:0] p2_q_carry;
  logic [34:0] p3_q_sum;
  logic [34:0] p3_q_carry;

  lane_multiply #(.A_WIDTH(22), .B_WIDTH(14)) u_p1_i (
    .a     (w1_i_6),
    .b     (m1_6),
    .sum   (p1_i_sum),
    .carry (p1_i_carry)
  );

  lane_multiply #(.A_WIDTH(22), .B_WIDTH(14)) u_p2_i (
    .a     (w2_i_6),
    .b     (m2_6),
    .sum   (p2_i_sum),
    .carry (p2_i_carry)
  );

  lane_multiply #(.A_WIDTH(21), .B_WIDTH(14)) u_p3_i (
    .a     (w3_i_6),
    .b     (m3_6),
    .sum   (p3_i_sum),
    .carry (p3_i_carry)
  );

  lane_multiply #(.A_WIDTH(22), .B_WIDTH(14)) u_p1_q (
    .a     (w1_q_6),
    .b     (m1_6),
    .sum   (p1_q_sum),
    .carry (p1_q_carry)
  );

  lane_multiply #(.A_WIDTH(22), .B_WIDTH(14)) u_p2_q (
    .a     (w2_q_6),
    .b     (m2_6),
    .sum   (p2_q_sum),
    .carry (p2_q_carry)
  );

  lane_multiply #(.A_WIDTH(21), .B_WIDTH(14)) u_p3_q (
    .a     (w3_q_6),
    .b     (m3_6),
    .sum   (p3_q_sum),
    .carry (p3_q_carry)
  );

  logic [35:0] p1_i_sum_7;
  logic [35:0] p1_i_carry_7;
  logic [35:0] p2_i_sum_7;
  logic [35:0] p2_i_carry_7;
  logic [34:0] p3_i_sum_7;
  logic [34:0] p3_i_carry_7;
  logic [35:0] p1_q_sum_7;
  logic [35:0] p1_q_carry_7;
  logic [35:0] p2_q_sum_7;
  logic [35:0] p2_q_carry_7;
  logic [34:0] p3_q_sum_7;
  logic [34:0] p3_q_carry_7;

  always_ff @(posedge clk) begin
    p1_i_sum_7 <= p1_i_sum;
    p1_i_carry_7 <= p1_i_carry;
    p2_i_sum_7 <= p2_i_sum;
    p2_i_carry_7 <= p2_i_carry;
    p3_i_sum_7 <= p3_i_sum;
    p3_i_carry_7 <= p3_i_carry;
    p1_q_sum_7 <= p1_q_sum;
    p1_q_carry_7 <= p1_q_carry;
    p2_q_sum_7 <= p2_q_sum;
    p2_q_carry_7 <= p2_q_carry;
    p3_q_sum_7 <= p3_q_sum;
    p3_q_carry_7 <= p3_q_carry;
  end

  // STAGE 7: PRODUCTS
  logic [35:0] p1_i;
  logic [35:0] p2_i;
  logic [34:0] p3_i;
  logic [35:0] p1_q;
  logic [35:0] p2_q;
  logic [34:0] p3_q;

  assign p1_i = p1_i_sum_7 + p1_i_carry_7;
  assign p2_i = p2_i_sum_7 + p2_i_carry_7;
  assign p3_i = p3_i_sum_7 + p3_i_carry_7;
  assign p1_q = p1_q_sum_7 + p1_q_carry_7;
  assign p2_q = p2_q_sum_7 + p2_q_carry_7;
  assign p3_q = p3_q_sum_7 + p3_q_carry_7;

  logic signed [19:0] t1_i_8;
  logic signed [19:0] t2_i_8;
  logic signed [18:0] t3_i_8;
  logic signed [19:0] t1_q_8;
  logic signed [19:0] t2_q_8;
  logic signed [18:0] t3_q_8;

  always_ff @(posedge clk) begin
    t1_i_8 <= p1_i[35:16];
    t2_i_8 <= p2_i[35:16];
    t3_i_8 <= p3_i[34:16];
    t1_q_8 <= p1_q[35:16];
    t2_q_8 <= p2_q[35:16];
    t3_q_8 <= p3_q[34:16];
  end

  // STAGE 8: FARROW SUM AND CLIP
  // After the history shift in stage 5 the old z2 sits in the z3 field.
  logic signed [17:0] base_i;
  logic signed [17:0] base_q;
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;

  assign base_i = history[0][72 +: 18];
  assign base_q = history[0][90 +: 18];
  assign sum_i = 22'(base_i) + 22'(t1_i_8) + 22'(t2_i_8) + 22'(t3_i_8);
  assign sum_q = 22'(base_q) + 22'(t1_q_8) + 22'(t2_q_8) + 22'(t3_q_8);

  always_ff @(posedge clk) begin
    if (sum_i > 22'sh1FFFF) begin
      y_i <= 18'h1FFFF;
    end else if (sum_i < -22'sh20000) begin
      y_i <= 18'h20000;
    end else begin
      y_i <= sum_i[17:0];
    end
    if (sum_q > 22'sh1FFFF) begin
      y_q <= 18'h1FFFF;
    end else if (sum_q < -22'sh20000) begin
      y_q <= 18'h20000;
    end else begin
      y_q <= sum_q[17:0];
    end
  end

endmodule
