// AGC product and clip to the 16-bit output word, lane stages 9 and 10.
module lane_gain (
  input  logic                clk,
  input  logic signed [17:0]  y_i,        // stage 9
  input  logic signed [17:0]  y_q,
  input  logic [15:0]         gain,       // stage 9
  output logic signed [15:0]  o_i,        // stage 11
  output logic signed [15:0]  o_q,
  output logic                clipped     // stage 11, either part clipped
);

  // STAGE 9: PRODUCTS IN CARRY-SAVE FORM
  logic [33:0] i_sum;
  logic [33:0] i_carry;
  logic [33:0] q_sum;
  logic [33:0] q_carry;

  lane_multiply #(.A_WIDTH(18), .B_WIDTH(16)) u_i (
    .a     (y_i),
    .b     (gain),
    .sum   (i_sum),
    .carry (i_carry)
  );

  lane_multiply #(.A_WIDTH(18), .B_WIDTH(16)) u_q (
    .a     (y_q),
    .b     (gain),
    .sum   (q_sum),
    .carry (q_carry)
  );

  logic [33:0] i_sum_10;
  logic [33:0] i_carry_10;
  logic [33:0] q_sum_10;
  logic [33:0] q_carry_10;

  always_ff @(posedge clk) begin
    i_sum_10 <= i_sum;
    i_carry_10 <= i_carry;
    q_sum_10 <= q_sum;
    q_carry_10 <= q_carry;
  end

  // STAGE 10: SUM AND CLIP
  logic [33:0]        product_i;
  logic [33:0]        product_q;
  logic signed [19:0] scaled_i;
  logic signed [19:0] scaled_q;
  logic               clip_i;
  logic               clip_q;

  assign product_i = i_sum_10 + i_carry_10;
  assign product_q = q_sum_10 + q_carry_10;
  assign scaled_i = product_i[33:14];
  assign scaled_q = product_q[33:14];
  assign clip_i = (scaled_i > 20'sh7FFF) || (scaled_i < -20'sh8000);
  assign clip_q = (scaled_q > 20'sh7FFF) || (scaled_q < -20'sh8000);

  always_ff @(posedge clk) begin
    if (clip_i) begin
      o_i <= scaled_i[19] ? 16'h8000 : 16'h7FFF;
    end else begin
      o_i <= scaled_i[15:0];
    end
    if (clip_q) begin
      o_q <= scaled_q[19] ? 16'h8000 : 16'h7FFF;
    end else begin
      o_q <= scaled_q[15:0];
    end
    clipped <= clip_i | clip_q;
  end

endmodule
