// Derotation of the bin sample by the slot phase, lane stages 1 to 4.
module lane_derotate (
  input  logic                clk,
  input  logic [9:0]          phase,      // P[31:22] in stage 1
  input  logic signed [17:0]  x_i,        // stage 1
  input  logic signed [17:0]  x_q,
  output logic signed [17:0]  z_i,        // stage 5
  output logic signed [17:0]  z_q
);

  // STAGE 1: QUARTER-WAVE LOOKUP
  // Of the quarter-wave entries idx and 255 - idx that give sine and cosine,
  // one always lies in the lower half of the table and one in the upper half,
  // so each lookup needs only half a table.
  logic [6:0]  lower_index;
  logic [6:0]  upper_index;
  logic [14:0] lower_value;
  logic [14:0] upper_value;
  logic        sine_upper;

  assign lower_index = phase[7] ? ~phase[6:0] : phase[6:0];
  assign upper_index = phase[7] ? phase[6:0] : ~phase[6:0];
  assign sine_upper = phase[8] ^ phase[7];

  sine_table u_lower (
    .index ({1'b0, lower_index}),
    .value (lower_value)
  );

  sine_table u_upper (
    .index ({1'b1, upper_index}),
    .value (upper_value)
  );

  logic [14:0]        sine_magnitude_2;
  logic [14:0]        cosine_magnitude_2;
  logic               sine_negative_2;
  logic               cosine_negative_2;
  logic signed [17:0] x_i_2;
  logic signed [17:0] x_q_2;

  always_ff @(posedge clk) begin
    sine_magnitude_2 <= sine_upper ? upper_value : lower_value;
    cosine_magnitude_2 <= sine_upper ? lower_value : upper_value;
    sine_negative_2 <= phase[9];
    cosine_negative_2 <= phase[9] ^ phase[8];
    x_i_2 <= x_i;
    x_q_2 <= x_q;
  end

  // STAGE 2: SIGNED FACTORS
  // Three products instead of four: k1 = C (xI + xQ), k2 = xQ (S - C) and
  // k3 = xI (S + C) give xI C + xQ S = k1 + k2 and xQ C - xI S = k1 - k3.
  logic [15:0]        sine_term;
  logic [15:0]        cosine_term;
  logic signed [15:0] cosine_3;
  logic signed [16:0] difference_3;     // S - C
  logic signed [16:0] sum_3;            // S + C
  logic signed [18:0] x_sum_3;          // xI + xQ
  logic signed [17:0] x_i_3;
  logic signed [17:0] x_q_3;

  assign sine_term = {1'b0, sine_magnitude_2} ^ {16{sine_negative_2}};
  assign cosine_term = {1'b0, cosine_magnitude_2} ^ {16{cosine_negative_2}};

  // S - C = sine_term + sine_negative + ~cosine_term + ~cosine_negative, one
  // 3:2 level with the single bits in the lowest places, then one add.
  logic [16:0] sine_wide;
  logic [16:0] cosine_wide;
  logic [16:0] cosine_inverted;
  logic [16:0] difference_sum;
  logic [16:0] difference_carry;
  logic [16:0] sum_sum;
  logic [16:0] sum_carry;

  assign sine_wide = 17'($signed(sine_term));
  assign cosine_wide = 17'($signed(cosine_term));
  assign cosine_inverted = ~cosine_wide;
  assign difference_sum = sine_wide ^ cosine_inverted ^ 17'(sine_negative_2);
  assign difference_carry = {sine_wide[15:0] & cosine_inverted[15:0], ~cosine_negative_2}
                            | {15'd0, sine_negative_2 & (sine_wide[0] | cosine_inverted[0]), 1'b0};
  assign sum_sum = sine_wide ^ cosine_wide ^ 17'(sine_negative_2);
  assign sum_carry = {sine_wide[15:0] & cosine_wide[15:0], cosine_negative_2}
                     | {15'd0, sine_negative_2 & (sine_wide[0] | cosine_wide[0]), 1'b0};

  always_ff @(posedge clk) begin
    cosine_3 <= $signed(cosine_term) + $signed({15'd0, cosine_negative_2});
    difference_3 <= difference_sum + difference_carry;
    sum_3 <= sum_sum + sum_carry;
    x_sum_3 <= 19'(x_i_2) + 19'(x_q_2);
    x_i_3 <= x_i_2;
    x_q_3 <= x_q_2;
  end

  // STAGE 3: PRODUCTS IN CARRY-SAVE FORM
  logic [34:0] k1_sum;
  logic [34:0] k1_carry;
  logic [34:0] k2_sum;
  logic [34:0] k2_carry;
  logic [34:0] k3_sum;
  logic [34:0] k3_carry;

  lane_multiply #(.A_WIDTH(19), .B_WIDTH(16), .B_SIGNED(1'b1)) u_k1 (
    .a     (x_sum_3),
    .b     (cosine_3),
    .sum   (k1_sum),
    .carry (k1_carry)
  );

  lane_multiply #(.A_WIDTH(18), .B_WIDTH(17), .B_SIGNED(1'b1)) u_k2 (
    .a     (x_q_3),
    .b     (difference_3),
    .sum   (k2_sum),
    .carry (k2_carry)
  );

  lane_multiply #(.A_WIDTH(18), .B_WIDTH(17), .B_SIGNED(1'b1)) u_k3 (
    .a     (x_i_3),
    .b     (sum_3),
    .sum   (k3_sum),
    .carry (k3_carry)
  );

  logic [34:0] k1_sum_4;
  logic [34:0] k1_carry_4;
  logic [34:0] k2_sum_4;
  logic [34:0] k2_carry_4;
  logic [34:0] k3_sum_4;
  logic [34:0] k3_carry_4;

  always_ff @(posedge clk) begin
    k1_sum_4 <= k1_sum;
    k1_carry_4 <= k1_carry;
    k2_sum_4 <= k2_sum;
    k2_carry_4 <= k2_carry;
    k3_sum_4 <= k3_sum;
    k3_carry_4 <= k3_carry;
  end

  // STAGE 4: SUMS AND CLIP
  // Two 3:2 levels and one carry-propagate add per part. The q part adds the
  // inverted k3 rows, and their two +1 ride on the free carry bits.
  logic [34:0]        partial_i;
  logic [34:0]        partial_carry_i;
  logic [34:0]        sum_i;
  logic [34:0]        sum_carry_i;
  logic [34:0]        partial_q;
  logic [34:0]        partial_carry_q;
  logic [34:0]        sum_q;
  logic [34:0]        sum_carry_q;
  logic [34:0]        k3_sum_inverted;
  logic [34:0]        k3_carry_inverted;
  logic [34:0]        full_i;
  logic [34:0]        full_q;
  logic signed [19:0] scaled_i;
  logic signed [19:0] scaled_q;

  assign partial_i = k1_sum_4 ^ k1_carry_4 ^ k2_sum_4;
  assign partial_carry_i = ((k1_sum_4 & k1_carry_4) | (k1_sum_4 & k2_sum_4) | (k1_carry_4 & k2_sum_4)) << 1;
  assign sum_i = partial_i ^ partial_carry_i ^ k2_carry_4;
  assign sum_carry_i = ((partial_i & partial_carry_i) | (partial_i & k2_carry_4) | (partial_carry_i & k2_carry_4)) << 1;
  assign full_i = sum_i + sum_carry_i;

  assign k3_sum_inverted = ~k3_sum_4;
  assign k3_carry_inverted = ~k3_carry_4;
  assign partial_q = k1_sum_4 ^ k1_carry_4 ^ k3_sum_inverted;
  assign partial_carry_q = {((k1_sum_4 & k1_carry_4) | (k1_sum_4 & k3_sum_inverted) | (k1_carry_4 & k3_sum_inverted)) << 1}
                           | 35'd1;
  assign sum_q = partial_q ^ partial_carry_q ^ k3_carry_inverted;
  assign sum_carry_q = {((partial_q & partial_carry_q) | (partial_q & k3_carry_inverted)
                         | (partial_carry_q & k3_carry_inverted)) << 1} | 35'd1;
  assign full_q = sum_q + sum_carry_q;

  assign scaled_i = full_i[34:15];
  assign scaled_q = full_q[34:15];

  // A part fits in 18 bits exactly when bits 19 to 17 agree.
  always_ff @(posedge clk) begin
    if (scaled_i[19:17] == {3{scaled_i[19]}}) begin
      z_i <= scaled_i[17:0];
    end else begin
      z_i <= scaled_i[19] ? 18'h20000 : 18'h1FFFF;
    end
    if (scaled_q[19:17] == {3{scaled_q[19]}}) begin
      z_q <= scaled_q[17:0];
    end else begin
      z_q <= scaled_q[19] ? 18'h20000 : 18'h1FFFF;
    end
  end

endmodule
