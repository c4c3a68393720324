// Prototype weighting of the lane taps, folded into u[c] and u[c+8].
module wola_weight #(
  parameter int K = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               lane_valid,
  input  logic [2:0]         lane_cycle,
  input  logic [2*K*14-1:0]  lane_sample,
  input  logic               lane_hop_odd,
  input  logic               lane_strobe,
  input  logic [2:0]         lane_strobe_offset,
  output logic               fold_valid,
  output logic [2:0]         fold_cycle,
  output logic signed [31:0] fold_low,
  output logic signed [31:0] fold_high,
  output logic               fold_hop_odd,
  output logic               fold_strobe,
  output logic [2:0]         fold_strobe_offset
);

  localparam int LANES = 2 * K;

  // COEFFICIENTS
  // The ROM is addressed with the next lane cycle so that its registered output
  // meets the lane samples without delaying them. lane_cycle steps every cycle.
  logic [2:0]         next_cycle;
  logic [2*K*16-1:0]  rom_coeff;
  logic [2*K*16-1:0]  coeff;
  logic [2:0]         coeff_cycle;

  assign next_cycle = lane_cycle + 3'd1;

  proto_rom #(
    .K (K)
  ) u_proto_rom (
    .cycle (next_cycle),
    .coeff (rom_coeff)
  );

  always_ff @(posedge clk) begin
    coeff <= rom_coeff;
    coeff_cycle <= next_cycle;
  end

  always_ff @(posedge clk) begin
    if (rst_n && lane_valid) begin
      assert (coeff_cycle == lane_cycle)
        else $error("wola_weight: coefficients of cycle %0d meet lane cycle %0d", coeff_cycle, lane_cycle);
    end
  end

  // BOOTH ROWS
  // Radix-4 Booth digits of the coefficient pick x or 2x, inverted for a negative digit.
  // Row k holds {~sign, 15 bits} at bit 2k and the +1 of row k - 1 at bit 2k - 2, so
  // every row is unsigned and the rows add up to the product plus ROW_BIAS.
  localparam logic [31:0] ROW_BIAS = 32'h2AAA8000;  // sum of 2^(15+2k), k = 0..7

  logic [30:0] row [LANES][9];
  logic [16:0] digits [LANES];
  logic [16:0] single [LANES];  // sample sign-extended, with a zero below
  logic        pick_one [LANES][8];
  logic        pick_two [LANES][8];
  logic        negative [LANES][8];
  logic [15:0] chosen [LANES][8];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      digits[j] = {coeff[16*j +: 16], 1'b0};
      single[j] = {16'($signed(lane_sample[14*j +: 14])), 1'b0};

      for (int k = 0; k < 8; k++) begin
        pick_one[j][k] = digits[j][2*k] ^ digits[j][2*k+1];
        pick_two[j][k] = digits[j][2*k+2] ? digits[j][2*k +: 2] == 2'b00 : digits[j][2*k +: 2] == 2'b11;
        negative[j][k] = digits[j][2*k+2];
        for (int i = 0; i < 16; i++) begin
          chosen[j][k][i] = (single[j][i+1] && pick_one[j][k] || single[j][i] && pick_two[j][k]) ^ negative[j][k];
        end
        row[j][k] = 31'({!chosen[j][k][15], chosen[j][k][14:0]}) << (2 * k);
        if (k > 0) begin
          row[j][k][2*k-2] = negative[j][k-1];
        end
      end

      row[j][8] = 31'(negative[j][7]) << 14;
    end
  end

  // CARRY-SAVE REDUCTION
  // Nine rows to two in four full-adder levels, the first half of each product.
  function automatic logic [30:0] carry_of(logic [30:0] a, logic [30:0] b, logic [30:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [30:0] level_one [LANES][6];
  logic [30:0] level_two [LANES][4];
  logic [30:0] level_three [LANES][3];
  logic [30:0] product_sum [LANES];
  logic [30:0] product_carry [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int g = 0; g < 3; g++) begin
        level_one[j][2*g] = row[j][3*g] ^ row[j][3*g+1] ^ row[j][3*g+2];
        level_one[j][2*g+1] = carry_of(row[j][3*g], row[j][3*g+1], row[j][3*g+2]);
      end

      level_two[j][0] = level_one[j][0] ^ level_one[j][1] ^ level_one[j][2];
      level_two[j][1] = carry_of(level_one[j][0], level_one[j][1], level_one[j][2]);
      level_two[j][2] = level_one[j][3] ^ level_one[j][4] ^ level_one[j][5];
      level_two[j][3] = carry_of(level_one[j][3], level_one[j][4], level_one[j][5]);

      level_three[j][0] = level_two[j][0] ^ level_two[j][1] ^ level_two[j][2];
      level_three[j][1] = carry_of(level_two[j][0], level_two[j][1], level_two[j][2]);
      level_three[j][2] = level_two[j][3];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      product_sum[j] <= level_three[j][0] ^ level_three[j][1] ^ level_three[j][2];
      product_carry[j] <= carry_of(level_three[j][0], level_three[j][1], level_three[j][2]);
    end
  end

  // FOLD
  // Second half of the products: both vectors of every lane in one sum, less the row bias.
  logic [31:0] even_sum;
  logic [31:0] odd_sum;

  always_comb begin
    even_sum = -32'(K) * ROW_BIAS;
    odd_sum = -32'(K) * ROW_BIAS;
    for (int k = 0; k < K; k++) begin
      even_sum = even_sum + 32'(product_sum[2*k]) + 32'(product_carry[2*k]);
      odd_sum = odd_sum + 32'(product_sum[2*k+1]) + 32'(product_carry[2*k+1]);
    end
  end

  always_ff @(posedge clk) begin
    fold_low <= even_sum;
    fold_high <= odd_sum;
  end

  // CONTROL PIPELINE
  logic       product_valid;
  logic [2:0] product_cycle;
  logic       product_hop_odd;
  logic       product_strobe;
  logic [2:0] product_strobe_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      fold_valid <= 1'b0;
    end else begin
      product_valid <= lane_valid;
      fold_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_cycle <= lane_cycle;
    product_hop_odd <= lane_hop_odd;
    product_strobe <= lane_strobe;
    product_strobe_offset <= lane_strobe_offset;
    fold_cycle <= product_cycle;
    fold_hop_odd <= product_hop_odd;
    fold_strobe <= product_strobe;
    fold_strobe_offset <= product_strobe_offset;
  end

endmodule
