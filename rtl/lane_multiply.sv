// Partial products and 3:2 tree of one multiplier, leaving the product in carry-save form.
module lane_multiply #(
  parameter int A_WIDTH  = 16,
  parameter int B_WIDTH  = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b0,
  parameter int WIDTH    = A_WIDTH + B_WIDTH
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   sum,      // sum + carry = a * b, modulo 2^WIDTH
  output logic [WIDTH-1:0]   carry
);

  // RADIX-4 BOOTH ROWS
  // Row k holds digit k of b (-2 b[2k+1] + b[2k] + b[2k-1]) times a. Each row
  // keeps its sign bit inverted and the constant row stands for all the sign
  // extensions. The constant row also takes the +1 of every negated row,
  // below its lowest set bit.
  localparam int A_EXTENDED = A_SIGNED ? A_WIDTH : A_WIDTH + 1;
  localparam int B_EXTENDED = B_SIGNED ? B_WIDTH : B_WIDTH + 1;
  localparam int DIGITS = (B_EXTENDED + 1) / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int k = 0; k < DIGITS; k++) begin
      if (A_EXTENDED + 2 * k < WIDTH) begin
        value = value - (WIDTH'(1) << (A_EXTENDED + 2 * k));
      end
    end
    return value;
  endfunction

  // Rows left after a number of 3:2 levels.
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int DEPTH = tree_depth();
  localparam logic [WIDTH-1:0] CORRECTION = correction();

  always_comb begin
    assert (2 * DIGITS - 2 < A_EXTENDED)
      else $error("lane_multiply: negation bits overlap the constant row");
  end

  // PARTIAL PRODUCTS AND 3:2 TREE
  logic [A_EXTENDED:0] a_wide;           // a sign-extended by one bit, for 2a
  logic [2*DIGITS:0]   b_wide;           // b extended, with b[-1] = 0 below it

  if (A_SIGNED) begin : signed_a
    assign a_wide = {a[A_WIDTH-1], a};
  end else begin : unsigned_a
    assign a_wide = {2'b00, a};
  end

  always_comb begin
    b_wide = '0;
    b_wide[B_WIDTH:1] = b;
    for (int i = B_WIDTH + 1; i <= 2 * DIGITS; i++) begin
      b_wide[i] = B_SIGNED ? b[B_WIDTH-1] : 1'b0;
    end
  end

  always_comb begin
    logic [WIDTH-1:0]    rows [ROWS];
    logic [A_EXTENDED:0] field;
    logic                one;
    logic                two;
    logic                minus;
    logic [WIDTH-1:0]    x;
    logic [WIDTH-1:0]    y;
    logic [WIDTH-1:0]    z;
    int                  count;
    int                  groups;

    rows[DIGITS] = CORRECTION;
    for (int k = 0; k < DIGITS; k++) begin
      one = b_wide[2 * k + 1] ^ b_wide[2 * k];
      two = (b_wide[2 * k + 2] & ~b_wide[2 * k + 1] & ~b_wide[2 * k])
            | (~b_wide[2 * k + 2] & b_wide[2 * k + 1] & b_wide[2 * k]);
      minus = b_wide[2 * k + 2];
      for (int i = 0; i <= A_EXTENDED; i++) begin
        field[i] = ((one & a_wide[i]) | (two & (i > 0 ? a_wide[i - 1] : 1'b0))) ^ minus;
      end
      field[A_EXTENDED] = ~field[A_EXTENDED];
      rows[k] = '0;
      for (int i = 0; i <= A_EXTENDED; i++) begin
        if (i + 2 * k < WIDTH) begin
          rows[k][i + 2 * k] = field[i];
        end
      end
      rows[DIGITS][2 * k] = minus;
    end

    // Rows leave each level as sum and carry pairs, then the rows passed on.
    for (int level = 0; level < DEPTH; level++) begin
      count = rows_after(level);
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        x = rows[3 * group];
        y = rows[3 * group + 1];
        z = rows[3 * group + 2];
        rows[2 * group] = x ^ y ^ z;
        rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        rows[2 * groups + rest] = rows[3 * groups + rest];
      end
    end

    sum = rows[0];
    carry = rows[1];
  end

endmodule
