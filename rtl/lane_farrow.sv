// Cubic Farrow resampler with the per-slot sample history, lane stages 3 to 8.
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

  // STAGE 3: HISTORY DIFFERENCES
  // The history of a slot is written back in stage 5 of its previous hop, so
  // it is already in the ring in stage 3. The terms without z0 come from
  // d1 = z1 - z2, d2 = z1 - 2 z2 + z3 and t1 = 3 z1 - 2 z3 as a1 = 3 d1 + t1,
  // w2 = 3 d2 and a3 = z3 + 3 d1, giving w1 = a1 - z0 and w3 = z0 - a3.
  function automatic logic [21:0] add_three(input logic [21:0] x, input logic [21:0] y,
                                            input logic [21:0] z, input logic one);
    logic [21:0] sum;
    logic [21:0] carry;

    sum = x ^ y ^ z;
    carry = {((x & y) | (x & z) | (y & z)) << 1} | 22'(one);
    return sum + carry;
  endfunction

  logic [21:0]        z1_i_3;
  logic [21:0]        z1_q_3;
  logic [21:0]        z2_i_3;
  logic [21:0]        z2_q_3;
  logic [21:0]        z3_i_3;
  logic [21:0]        z3_q_3;
  logic [21:0]        d2_i_3;
  logic [21:0]        d2_q_3;
  logic [21:0]        t1_i_3;
  logic [21:0]        t1_q_3;
  logic signed [18:0] d1_i_4;
  logic signed [18:0] d1_q_4;
  logic signed [19:0] d2_i_4;
  logic signed [19:0] d2_q_4;
  logic signed [20:0] t1_i_4;
  logic signed [20:0] t1_q_4;

  assign z1_i_3 = 22'($signed(history[3][0 +: 18]));
  assign z1_q_3 = 22'($signed(history[3][18 +: 18]));
  assign z2_i_3 = 22'($signed(history[3][36 +: 18]));
  assign z2_q_3 = 22'($signed(history[3][54 +: 18]));
  assign z3_i_3 = 22'($signed(history[3][72 +: 18]));
  assign z3_q_3 = 22'($signed(history[3][90 +: 18]));

  // Negated terms are inverted, and their +1 rides on the free carry bit.
  assign d2_i_3 = add_three(z1_i_3, z3_i_3, ~(z2_i_3 << 1), 1'b1);
  assign d2_q_3 = add_three(z1_q_3, z3_q_3, ~(z2_q_3 << 1), 1'b1);
  assign t1_i_3 = add_three(z1_i_3 << 1, z1_i_3, ~(z3_i_3 << 1), 1'b1);
  assign t1_q_3 = add_three(z1_q_3 << 1, z1_q_3, ~(z3_q_3 << 1), 1'b1);

  always_ff @(posedge clk) begin
    d1_i_4 <= 19'(z1_i_3 - z2_i_3);
    d1_q_4 <= 19'(z1_q_3 - z2_q_3);
    d2_i_4 <= d2_i_3[19:0];
    d2_q_4 <= d2_q_3[19:0];
    t1_i_4 <= t1_i_3[20:0];
    t1_q_4 <= t1_q_3[20:0];
  end

  // STAGE 4: HISTORY TERMS
  logic [21:0]        d1_i_wide;
  logic [21:0]        d1_q_wide;
  logic [21:0]        d2_i_wide;
  logic [21:0]        d2_q_wide;
  logic signed [21:0] a1_i_5;
  logic signed [21:0] w2_i_5;
  logic signed [21:0] a3_i_5;
  logic signed [21:0] a1_q_5;
  logic signed [21:0] w2_q_5;
  logic signed [21:0] a3_q_5;

  assign d1_i_wide = 22'(d1_i_4);
  assign d1_q_wide = 22'(d1_q_4);
  assign d2_i_wide = 22'(d2_i_4);
  assign d2_q_wide = 22'(d2_q_4);

  always_ff @(posedge clk) begin
    a1_i_5 <= add_three(d1_i_wide << 1, d1_i_wide, 22'(t1_i_4), 1'b0);
    w2_i_5 <= (d2_i_wide << 1) + d2_i_wide;
    a3_i_5 <= add_three(d1_i_wide << 1, d1_i_wide, 22'($signed(history[4][72 +: 18])), 1'b0);
    a1_q_5 <= add_three(d1_q_wide << 1, d1_q_wide, 22'(t1_q_4), 1'b0);
    w2_q_5 <= (d2_q_wide << 1) + d2_q_wide;
    a3_q_5 <= add_three(d1_q_wide << 1, d1_q_wide, 22'($signed(history[4][90 +: 18])), 1'b0);
  end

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
    w1_i_6 <= a1_i_5 - 22'(z_i);
    w2_i_6 <= w2_i_5;
    w3_i_6 <= 21'(z_i) - 21'(a3_i_5);
    w1_q_6 <= a1_q_5 - 22'(z_q);
    w2_q_6 <= w2_q_5;
    w3_q_6 <= 21'(z_q) - 21'(a3_q_5);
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
  logic [21:0]        base_i;
  logic [21:0]        base_q;
  logic [21:0]        partial_i;
  logic [21:0]        partial_q;
  logic [21:0]        partial_carry_i;
  logic [21:0]        partial_carry_q;
  logic [21:0]        term_i;
  logic [21:0]        term_q;
  logic [21:0]        sum_i;
  logic [21:0]        sum_q;
  logic [21:0]        sum_carry_i;
  logic [21:0]        sum_carry_q;
  logic signed [21:0] total_i;
  logic signed [21:0] total_q;

  assign base_i = 22'($signed(history[0][72 +: 18]));
  assign base_q = 22'($signed(history[0][90 +: 18]));
  assign term_i = 22'(t3_i_8);
  assign term_q = 22'(t3_q_8);
  assign partial_i = base_i ^ 22'(t1_i_8) ^ 22'(t2_i_8);
  assign partial_q = base_q ^ 22'(t1_q_8) ^ 22'(t2_q_8);
  assign partial_carry_i = ((base_i & 22'(t1_i_8)) | (base_i & 22'(t2_i_8)) | (22'(t1_i_8) & 22'(t2_i_8))) << 1;
  assign partial_carry_q = ((base_q & 22'(t1_q_8)) | (base_q & 22'(t2_q_8)) | (22'(t1_q_8) & 22'(t2_q_8))) << 1;
  assign sum_i = partial_i ^ partial_carry_i ^ term_i;
  assign sum_q = partial_q ^ partial_carry_q ^ term_q;
  assign sum_carry_i = ((partial_i & partial_carry_i) | (partial_i & term_i) | (partial_carry_i & term_i)) << 1;
  assign sum_carry_q = ((partial_q & partial_carry_q) | (partial_q & term_q) | (partial_carry_q & term_q)) << 1;
  assign total_i = sum_i + sum_carry_i;
  assign total_q = sum_q + sum_carry_q;

  // The sum fits in 18 bits exactly when bits 21 to 17 agree.
  always_ff @(posedge clk) begin
    if (total_i[21:17] == {5{total_i[21]}}) begin
      y_i <= total_i[17:0];
    end else begin
      y_i <= total_i[21] ? 18'h20000 : 18'h1FFFF;
    end
    if (total_q[21:17] == {5{total_q[21]}}) begin
      y_q <= total_q[17:0];
    end else begin
      y_q <= total_q[21] ? 18'h20000 : 18'h1FFFF;
    end
  end

endmodule
