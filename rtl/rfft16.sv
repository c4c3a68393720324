// Real 16-point DFT of the folded block, bins 1 to 7, one cycle per fold pair.
module rfft16 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               fold_valid,
  input  logic [2:0]         fold_cycle,
  input  logic signed [31:0] fold_low,
  input  logic signed [31:0] fold_high,
  input  logic               fold_hop_odd,
  input  logic               fold_strobe,
  input  logic [2:0]         fold_strobe_offset,
  output logic               bins_valid,
  output logic [7*18-1:0]    bin_i,
  output logic [7*18-1:0]    bin_q,
  output logic               bins_strobe,
  output logic [2:0]         bins_strobe_offset
);

  // TWIDDLE TABLE
  // Cosine of angle index q as {zero, negative, magnitude index}.
  function automatic logic [3:0] cosine(int q);
    case (q % 16)
      0:       return 4'b0000;
      1:       return 4'b0001;
      2:       return 4'b0010;
      3:       return 4'b0011;
      4:       return 4'b1000;
      5:       return 4'b0111;
      6:       return 4'b0110;
      7:       return 4'b0101;
      8:       return 4'b0100;
      9:       return 4'b0101;
      10:      return 4'b0110;
      11:      return 4'b0111;
      12:      return 4'b1000;
      13:      return 4'b0011;
      14:      return 4'b0010;
      default: return 4'b0001;
    endcase
  endfunction

  // Constant products, each shifted right by 14 after the exact sum.
  function automatic logic signed [19:0] times_c1(logic signed [19:0] value);
    logic signed [34:0] wide;
    wide = 35'(value);
    return 20'(((wide <<< 14) - (wide <<< 10) - (wide <<< 8) + (wide <<< 5) + wide) >>> 14);
  endfunction

  function automatic logic signed [19:0] times_c2(logic signed [19:0] value);
    logic signed [34:0] wide;
    wide = 35'(value);
    return 20'(((wide <<< 14) - (wide <<< 12) - (wide <<< 10) + (wide <<< 8) + (wide <<< 6) + wide) >>> 14);
  endfunction

  function automatic logic signed [19:0] times_c3(logic signed [19:0] value);
    logic signed [34:0] wide;
    wide = 35'(value);
    return 20'(((wide <<< 13) - (wide <<< 11) + (wide <<< 7) - (wide <<< 1)) >>> 14);
  endfunction

  // SUM AND DIFFERENCE
  logic signed [31:0] fold_sum;
  logic signed [31:0] fold_difference;
  logic signed [19:0] sum;         // a[c]
  logic signed [19:0] difference;  // d[c]
  logic               split_valid;
  logic [2:0]         split_cycle;
  logic               split_hop_odd;

  assign fold_sum = fold_low + fold_high;
  assign fold_difference = fold_low - fold_high;

  always_ff @(posedge clk) begin
    sum <= fold_sum[31:12];
    difference <= fold_difference[31:12];
    split_cycle <= fold_cycle;
    split_hop_odd <= fold_hop_odd;
  end

  // TWIDDLE PRODUCTS
  // Odd cycles need the sum times C2 and the difference times C1 and C3, even cycles
  // only the difference times C2, so one C2 product serves both.
  logic signed [19:0] sum_term;
  logic signed [19:0] difference_term;
  logic signed [19:0] c1_term;
  logic signed [19:0] c2_term;
  logic signed [19:0] c3_term;
  logic               term_valid;
  logic               term_last;
  logic               term_first;

  always_ff @(posedge clk) begin
    sum_term <= sum;
    difference_term <= difference;
    c1_term <= times_c1(difference);
    c2_term <= times_c2(split_cycle[0] ? sum : difference);
    c3_term <= times_c3(difference);
    term_first <= split_cycle == 3'd0;
    term_last <= split_cycle == 3'd7;
  end

  // TERM SELECTION
  // Decoded a stage ahead, so the accumulator path holds only the term mux and its adds.
  // Part 0 of bin b is its cosine sum, part 1 its sine sum. Odd bins of odd hops add
  // every term with the opposite sign, which negates the finished sums exactly.
  logic [3:0] entry [1:7][2];
  logic [1:0] term_select [1:7][2];
  logic       term_negative [1:7][2];
  logic       term_zero [1:7][2];

  always_comb begin
    for (int b = 1; b <= 7; b++) begin
      for (int part = 0; part < 2; part++) begin
        entry[b][part] = '0;
        for (int c = 0; c < 8; c++) begin
          if (split_cycle == 3'(c)) begin
            entry[b][part] = cosine(b * c + 12 * part);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 1; b <= 7; b++) begin
      for (int part = 0; part < 2; part++) begin
        term_select[b][part] <= entry[b][part][1:0];
        term_negative[b][part] <= entry[b][part][2] ^ (b % 2 == 1 && split_hop_odd);
        term_zero[b][part] <= entry[b][part][3];
      end
    end
  end

  // ACCUMULATORS
  // Each sum is kept as two 12-bit halves and the carry between them is added to the
  // upper half one cycle late, so an update is two short adds. The pending carry is
  // settled in the output stage. The negation carry enters below bit 0.
  logic [11:0]        lower [1:7][2];
  logic [11:0]        upper [1:7][2];
  logic               pending [1:7][2];  // carry into bit 12 not yet in upper
  logic signed [19:0] term [1:7][2];
  logic [24:0]        addend [1:7][2];
  logic [13:0]        lower_sum [1:7][2];
  logic [12:0]        upper_sum [1:7][2];
  logic               accumulated_last;

  always_comb begin
    for (int b = 1; b <= 7; b++) begin
      for (int part = 0; part < 2; part++) begin
        case (term_select[b][part])
          2'd0: term[b][part] = b % 2 == 1 ? difference_term : sum_term;
          2'd1: term[b][part] = c1_term;
          2'd2: term[b][part] = c2_term;
          default: term[b][part] = c3_term;
        endcase

        addend[b][part] = term_zero[b][part] ? '0 : {24'(term[b][part]) ^ {24{term_negative[b][part]}}, term_negative[b][part]};

        if (term_first) begin
          lower_sum[b][part] = 14'd1 + 14'(addend[b][part][12:0]);
          upper_sum[b][part] = 13'(addend[b][part][24:13]) << 1;
        end else begin
          lower_sum[b][part] = 14'({lower[b][part], 1'b1}) + 14'(addend[b][part][12:0]);
          upper_sum[b][part] = {upper[b][part], pending[b][part]} + {addend[b][part][24:13], pending[b][part]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 1; b <= 7; b++) begin
      for (int part = 0; part < 2; part++) begin
        lower[b][part] <= lower_sum[b][part][12:1];
        pending[b][part] <= lower_sum[b][part][13];
        upper[b][part] <= upper_sum[b][part][12:1];
      end
    end
  end

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      term_valid <= 1'b0;
      accumulated_last <= 1'b0;
    end else begin
      split_valid <= fold_valid;
      term_valid <= split_valid;
      accumulated_last <= term_valid && term_last;
    end
  end

  // OUTPUT
  function automatic logic [17:0] quarter_saturated(logic signed [23:0] value);
    if (value[23:19] == 5'b00000 || value[23:19] == 5'b11111) begin
      return value[19:2];
    end else begin
      return value[23] ? 18'h20000 : 18'h1FFFF;
    end
  endfunction

  logic [23:0] finished [1:7][2];

  always_comb begin
    for (int b = 1; b <= 7; b++) begin
      for (int part = 0; part < 2; part++) begin
        finished[b][part] = {upper[b][part] + 12'(pending[b][part]), lower[b][part]};
      end
    end
  end

  logic       tag_strobe;
  logic [2:0] tag_strobe_offset;

  always_ff @(posedge clk) begin
    if (fold_valid && fold_cycle == 3'd7) begin
      tag_strobe <= fold_strobe;
      tag_strobe_offset <= fold_strobe_offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bins_valid <= 1'b0;
      bins_strobe <= 1'b0;
      bins_strobe_offset <= '0;
    end else begin
      bins_valid <= accumulated_last;
      if (accumulated_last) begin
        bins_strobe <= tag_strobe;
        bins_strobe_offset <= tag_strobe_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accumulated_last) begin
      for (int b = 1; b <= 7; b++) begin
        bin_i[18*(b-1) +: 18] <= quarter_saturated(finished[b][0]);
        bin_q[18*(b-1) +: 18] <= quarter_saturated(finished[b][1]);
      end
    end
  end

endmodule
