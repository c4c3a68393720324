// Time-shared lane that derotates, resamples, scales and tracks the six carriers.
module carrier_lane (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                slot_valid,
  input  logic [2:0]          slot,
  input  logic                slot_enable,
  input  logic signed [17:0]  slot_i,
  input  logic signed [17:0]  slot_q,
  input  logic                slot_strobe,
  input  logic [2:0]          slot_strobe_offset,
  input  logic [6*32-1:0]     freq,
  input  logic [6*15-1:0]     agc_target,
  input  logic [6*4-1:0]      agc_rate,
  input  logic [6*4-1:0]      loop_kc,
  input  logic [6*4-1:0]      loop_kpf,
  input  logic [6*4-1:0]      loop_kif,
  input  logic [6*4-1:0]      loop_kpt,
  input  logic [6*4-1:0]      loop_kit,
  input  logic [6*16-1:0]     timing_target,
  output logic                word_valid,
  output logic [2:0]          word_carrier,
  output logic [15:0]         word_i,
  output logic [15:0]         word_q,
  output logic [5:0]          sat_event,
  output logic [5:0]          phase_lock,
  output logic [5:0]          timing_lock
);

  // Signal names end in the stage that sees them. Slot s of a hop is in
  // stage n during cycle n + s after its bins_valid, and ring entry n holds
  // the state of the slot in stage n.

  // SLOT STATE
  logic [31:0]            phase_next;
  logic [30:0]            timing_next;
  logic [31:0]            frequency_next;
  logic [27:0]            integrator_next;
  logic [22:0]            trim_next;
  logic [15:0]            gain_next;
  logic [47:0]            correlator_next;
  logic [7:0][31:0]       phase;            // P, two hops ahead
  logic [7:0][30:0]       timing;           // T, two hops ahead, 1.30 format
  logic [7:0][31:0]       frequency;        // F
  logic [7:0][27:0]       integrator;       // G
  logic [7:0][22:0]       trim;             // proportional part of S
  logic [7:0][15:0]       gain;             // A
  logic [7:0][47:0]       correlator;       // {C_Q, C_I}

  // Timing T stays below 1.32 hops, so its bit 31 is not kept. The step S
  // is kept as 0x50000000 - G - trim, with trim the last d >> (kpt + 8).
  lane_ring #(.WIDTH(32), .WRITE(7)) u_phase (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_data (phase_next),
    .entry      (phase)
  );

  lane_ring #(.WIDTH(31), .WRITE(6)) u_timing (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_data (timing_next),
    .entry      (timing)
  );

  lane_ring #(.WIDTH(32), .WRITE(7)) u_frequency (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_data (frequency_next),
    .entry      (frequency)
  );

  lane_ring #(.WIDTH(28), .WRITE(7)) u_integrator (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_data (integrator_next),
    .entry      (integrator)
  );

  lane_ring #(.WIDTH(23), .WRITE(7)) u_trim (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_data (trim_next),
    .entry      (trim)
  );

  lane_ring #(.WIDTH(16), .RESET(16'd4096), .WRITE(7)) u_gain (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_data (gain_next),
    .entry      (gain)
  );

  lane_ring #(.WIDTH(48), .WRITE(5)) u_correlator (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_data (correlator_next),
    .entry      (correlator)
  );

  // SLOT PIPELINE
  logic              live_1;
  logic              emit_1;
  logic [14:2]       live;               // slot enabled
  logic [14:2]       emit;               // enabled and T < 1
  logic [14:2]       strobe;             // enabled and strobe tag
  logic [13:2][2:0]  carrier;
  logic [10:2][2:0]  offset;

  assign live_1 = slot_valid & slot_enable;
  assign emit_1 = live_1 & ~timing[1][30];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      emit <= '0;
      strobe <= '0;
      carrier <= '0;
    end else begin
      live <= {live[13:2], live_1};
      emit <= {emit[13:2], emit_1};
      strobe <= {strobe[13:2], live_1 & slot_strobe};
      carrier <= {carrier[12:2], slot};
    end
  end

  always_ff @(posedge clk) begin
    offset <= {offset[9:2], slot_strobe_offset};
  end

  // CARRIER SETTINGS
  logic [5:0][31:0]  freq_table;
  logic [5:0][14:0]  agc_target_table;
  logic [5:0][3:0]   agc_rate_table;
  logic [5:0][3:0]   kc_table;
  logic [5:0][3:0]   kpf_table;
  logic [5:0][3:0]   kif_table;
  logic [5:0][3:0]   kpt_table;
  logic [5:0][3:0]   kit_table;
  logic [5:0][15:0]  timing_target_table;

  assign freq_table = freq;
  assign agc_target_table = agc_target;
  assign agc_rate_table = agc_rate;
  assign kc_table = loop_kc;
  assign kpf_table = loop_kpf;
  assign kif_table = loop_kif;
  assign kpt_table = loop_kpt;
  assign kit_table = loop_kit;
  assign timing_target_table = timing_target;

  // STAGES 1 TO 8: DEROTATION AND RESAMPLER
  logic signed [17:0] z_i_5;
  logic signed [17:0] z_q_5;
  logic [13:0]        m1_5;
  logic [13:0]        m2_5;
  logic [13:0]        m3_5;
  logic signed [17:0] y_i_9;
  logic signed [17:0] y_q_9;

  lane_derotate u_derotate (
    .clk   (clk),
    .phase (phase[1][31:22]),
    .x_i   (slot_i),
    .x_q   (slot_q),
    .z_i   (z_i_5),
    .z_q   (z_q_5)
  );

  lane_powers u_powers (
    .clk (clk),
    .mu  (timing[1][29:14]),
    .m1  (m1_5),
    .m2  (m2_5),
    .m3  (m3_5)
  );

  lane_farrow u_farrow (
    .clk   (clk),
    .rst_n (rst_n),
    .live  (live[5]),
    .z_i   (z_i_5),
    .z_q   (z_q_5),
    .m1    (m1_5),
    .m2    (m2_5),
    .m3    (m3_5),
    .y_i   (y_i_9),
    .y_q   (y_q_9)
  );

  // STAGES 9 AND 10: AGC PRODUCT
  logic signed [15:0] o_i_11;
  logic signed [15:0] o_q_11;
  logic               clipped_11;

  lane_gain u_gain_product (
    .clk     (clk),
    .y_i     (y_i_9),
    .y_q     (y_q_9),
    .gain    (gain[1]),
    .o_i     (o_i_11),
    .o_q     (o_q_11),
    .clipped (clipped_11)
  );

  // STAGE 10: SETTINGS FOR STAGE 11
  // The delay error is d = TARGET * 20480 - (1 + offset / 8) + T(k+1) in the
  // 2.30 format, and all but T(k+1) is known here.
  logic [15:0]        timing_target_10;
  logic signed [32:0] delay_target_11;
  logic [14:0]        agc_target_11;
  logic [3:0]         kc_11;

  assign timing_target_10 = timing_target_table[carrier[10]];

  always_ff @(posedge clk) begin
    delay_target_11 <= $signed({3'b0, timing_target_10, 14'd0}) + $signed({5'b0, timing_target_10, 12'd0})
                       - $signed({3'b001, offset[10], 27'd0});
    agc_target_11 <= agc_target_table[carrier[10]];
    kc_11 <= kc_table[carrier[10]];
  end

  // STAGE 11: OUTPUT WORD
  assign word_valid = emit[11];
  assign word_carrier = carrier[11];
  assign word_i = o_i_11;
  assign word_q = o_q_11;
  assign sat_event = (emit[11] && clipped_11) ? 6'(1 << carrier[11]) : 6'd0;

  // STAGE 11: CORRELATOR STEP
  logic signed [23:0] correlator_i_11;
  logic signed [23:0] correlator_q_11;
  logic signed [24:0] difference_i;
  logic signed [24:0] difference_q;
  logic signed [24:0] correlator_step_i_12;
  logic signed [24:0] correlator_step_q_12;

  assign {correlator_q_11, correlator_i_11} = correlator[3];
  assign difference_i = $signed({o_i_11, 8'd0}) - correlator_i_11;
  assign difference_q = $signed({o_q_11, 8'd0}) - correlator_q_11;

  always_ff @(posedge clk) begin
    correlator_step_i_12 <= difference_i >>> kc_11;
    correlator_step_q_12 <= difference_q >>> kc_11;
  end

  // STAGE 11: OUTPUT MAGNITUDE
  logic [15:0] magnitude_i_12;
  logic [15:0] magnitude_q_12;
  logic [14:0] agc_target_12;

  always_ff @(posedge clk) begin
    magnitude_i_12 <= o_i_11[15] ? 16'(-o_i_11) : o_i_11;
    magnitude_q_12 <= o_q_11[15] ? 16'(-o_q_11) : o_q_11;
    agc_target_12 <= agc_target_11;
  end

  // STAGE 11: TIMING LEAD
  // T in entry 3 is T(k+1), the timing of the hop after this one.
  logic signed [32:0] lead_12;

  always_ff @(posedge clk) begin
    lead_12 <= delay_target_11 + $signed({2'b0, timing[3]});
  end

  // STAGE 11: SETTINGS FOR STAGES 12 AND 13
  logic [31:0] freq_12;
  logic [3:0]  agc_rate_12;
  logic [3:0]  kpf_12;
  logic [3:0]  kif_12;
  logic [3:0]  kpt_12;
  logic [3:0]  kit_12;
  logic [31:0] freq_13;
  logic [3:0]  agc_rate_13;
  logic [3:0]  kpf_13;
  logic [3:0]  kif_13;
  logic [3:0]  kpt_13;
  logic [3:0]  kit_13;

  always_ff @(posedge clk) begin
    freq_12 <= freq_table[carrier[11]];
    agc_rate_12 <= agc_rate_table[carrier[11]];
    kpf_12 <= kpf_table[carrier[11]];
    kif_12 <= kif_table[carrier[11]];
    kpt_12 <= kpt_table[carrier[11]];
    kit_12 <= kit_table[carrier[11]];
    freq_13 <= freq_12;
    agc_rate_13 <= agc_rate_12;
    kpf_13 <= kpf_12;
    kif_13 <= kif_12;
    kpt_13 <= kpt_12;
    kit_13 <= kit_12;
  end

  // STAGE 12: PILOT CORRELATOR
  logic signed [23:0] correlator_i_12;
  logic signed [23:0] correlator_q_12;
  logic signed [24:0] average_i;
  logic signed [24:0] average_q;

  assign {correlator_q_12, correlator_i_12} = correlator[4];
  assign average_i = correlator_i_12 + correlator_step_i_12;
  assign average_q = correlator_q_12 + correlator_step_q_12;

  always_comb begin
    if (!live[12]) begin
      correlator_next = '0;
    end else if (emit[12]) begin
      correlator_next = {average_q[23:0], average_i[23:0]};
    end else begin
      correlator_next = correlator[4];
    end
  end

  // STAGE 12: AGC ERROR
  // Both orderings of the magnitudes are summed while they are compared.
  logic signed [16:0] error_i_larger;
  logic signed [16:0] error_q_larger;
  logic signed [16:0] agc_error_13;

  assign error_i_larger = $signed({2'b0, agc_target_12}) - $signed({1'b0, magnitude_i_12})
                          - $signed({2'b0, magnitude_q_12[15:1]});
  assign error_q_larger = $signed({2'b0, agc_target_12}) - $signed({1'b0, magnitude_q_12})
                          - $signed({2'b0, magnitude_i_12[15:1]});

  always_ff @(posedge clk) begin
    agc_error_13 <= (magnitude_i_12 > magnitude_q_12) ? error_i_larger : error_q_larger;
  end

  // STAGE 12: DELAY ERROR
  logic signed [32:0] lead_folded;
  logic signed [30:0] delay_error_13;

  always_comb begin
    if (lead_12 >= 33'sh0_2800_0000) begin
      lead_folded = lead_12 - 33'sh0_5000_0000;
    end else if (lead_12 < -33'sh0_2800_0000) begin
      lead_folded = lead_12 + 33'sh0_5000_0000;
    end else begin
      lead_folded = lead_12;
    end
  end

  always_ff @(posedge clk) begin
    delay_error_13 <= lead_folded[30:0];
  end

  always_ff @(posedge clk) begin
    if (rst_n && strobe[12]) begin
      assert (lead_folded >= -33'sh0_2800_0000 && lead_folded < 33'sh0_2800_0000)
        else $error("carrier_lane: delay error outside half a step");
    end
  end

  // STAGE 12: TIMING STEP
  // S - 1 = 0x10000000 - G - trim, taken as held before this hop.
  logic [31:0] timing_step_13;

  always_ff @(posedge clk) begin
    timing_step_13 <= 32'h1000_0000 - 32'(signed'(integrator[4])) - 32'(signed'(trim[4]));
  end

  // STAGE 13: LOOP STEPS
  // The shifts by loop settings are registered here and added in stage 14,
  // because a shift by a register is too deep to share a stage with a sum.
  logic signed [23:0] correlator_i_13;
  logic signed [23:0] correlator_q_13;
  logic signed [22:0] error_coarse;
  logic [31:0]        integral_step_14;
  logic [31:0]        proportional_step_14;
  logic signed [22:0] integral_delay_14;
  logic signed [22:0] trim_new_14;
  logic signed [12:0] gain_step_14;

  assign {correlator_q_13, correlator_i_13} = correlator[5];
  assign error_coarse = delay_error_13[30:8];

  always_ff @(posedge clk) begin
    integral_step_14 <= 32'(correlator_q_13) >>> kif_13;
    proportional_step_14 <= $signed({correlator_q_13, 8'd0}) >>> kpf_13;
    integral_delay_14 <= error_coarse >>> kit_13;
    trim_new_14 <= error_coarse >>> kpt_13;
    gain_step_14 <= $signed(agc_error_13[16:4]) >>> agc_rate_13;
  end

  // STAGE 13: PHASE OPERANDS
  // Five operands, one 3:2 level here and two with the carry-propagate add
  // in stage 14.
  logic [31:0] sum_a;
  logic [31:0] carry_a;
  logic [31:0] sum_a_14;
  logic [31:0] carry_a_14;

  assign sum_a = phase[5] ^ freq_13 ^ frequency[5];
  assign carry_a = ((phase[5] & freq_13) | (phase[5] & frequency[5]) | (freq_13 & frequency[5])) << 1;

  always_ff @(posedge clk) begin
    sum_a_14 <= sum_a;
    carry_a_14 <= carry_a;
  end

  // STAGE 13: TIMING ACCUMULATE
  // T(k+2) = T(k+1) - 1 + S below one hop, with S as held before this hop.
  logic [31:0] timing_new;

  assign timing_new = timing[5][30] ? {1'b0, timing[5]} - 32'h4000_0000 : {1'b0, timing[5]} + timing_step_13;
  assign timing_next = live[13] ? timing_new[30:0] : '0;

  always_ff @(posedge clk) begin
    if (rst_n && live[13]) begin
      assert (!timing_new[31])
        else $error("carrier_lane: timing beyond two hops");
    end
  end

  // STAGE 13: LOCK INDICATORS
  // |C_Q| < C_I >> 3 is read from the signs of two sums taken side by side.
  logic signed [23:0] lock_limit;
  logic signed [24:0] lock_above;
  logic signed [24:0] lock_below;
  logic               phase_locked;
  logic               timing_locked;

  assign lock_limit = correlator_i_13 >>> 3;
  assign lock_above = 25'(correlator_q_13) - 25'(lock_limit);
  assign lock_below = 25'(correlator_q_13) + 25'(lock_limit);
  assign phase_locked = (correlator_i_13 > 24'sd0) && lock_above[24] && !lock_below[24] && (lock_below != 25'sd0);
  assign timing_locked = (delay_error_13 < 31'sh100_0000) && (delay_error_13 > -31'sh100_0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_lock <= '0;
      timing_lock <= '0;
    end else begin
      for (int c = 0; c < 6; c++) begin
        if (carrier[13] == 3'(c)) begin
          phase_lock[c] <= live[13] & phase_locked;
          if (!live[13]) begin
            timing_lock[c] <= 1'b0;
          end else if (strobe[13]) begin
            timing_lock[c] <= timing_locked;
          end
        end
      end
    end
  end

  // STAGE 14: FREQUENCY LOOP
  logic [31:0] frequency_new;

  assign frequency_new = frequency[6] + integral_step_14;

  // STAGE 14: DELAY LOOP
  // The clamp tests are the signs of G + step - 2^26 - 1 and G + step + 2^26,
  // each formed beside the sum so that no compare follows the adder.
  function automatic logic sum_negative(input logic [28:0] x, input logic [28:0] y, input logic [28:0] z);
    logic [28:0] sum;
    logic [28:0] carry;
    logic [28:0] total;

    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    total = sum + carry;
    return total[28];
  endfunction

  logic [28:0]        integrator_wide;
  logic [28:0]        delay_step_wide;
  logic [28:0]        integrator_sum;
  logic               integrator_high;
  logic               integrator_low;
  logic signed [27:0] integrator_new;

  assign integrator_wide = 29'($signed(integrator[6]));
  assign delay_step_wide = 29'(integral_delay_14);
  assign integrator_sum = integrator_wide + delay_step_wide;
  assign integrator_high = !sum_negative(integrator_wide, delay_step_wide, ~29'h0400_0000);
  assign integrator_low = sum_negative(integrator_wide, delay_step_wide, 29'h0400_0000);

  always_comb begin
    if (integrator_high) begin
      integrator_new = 28'sh400_0000;
    end else if (integrator_low) begin
      integrator_new = -28'sh400_0000;
    end else begin
      integrator_new = integrator_sum[27:0];
    end
  end

  // STAGE 14: AGC GAIN
  // The gain cannot fall below zero: |o| <= 8 A, so mag <= 12 A and the step
  // is at least -(12 A) / 16. Only the upper clamp is built.
  logic signed [17:0] gain_sum;
  logic [15:0]        gain_new;

  assign gain_sum = $signed({2'b0, gain[6]}) + 18'(gain_step_14);
  assign gain_new = gain_sum[16] ? 16'hFFFF : gain_sum[15:0];

  always_ff @(posedge clk) begin
    if (rst_n && emit[14]) begin
      assert (!gain_sum[17])
        else $error("carrier_lane: AGC gain below zero");
    end
  end

  // STAGE 14: WRITE BACK
  // A disabled slot returns to the reset state.
  always_comb begin
    if (live[14]) begin
      frequency_next = frequency_new;
      integrator_next = strobe[14] ? integrator_new : integrator[6];
      trim_next = strobe[14] ? trim_new_14 : trim[6];
      gain_next = emit[14] ? gain_new : gain[6];
    end else begin
      frequency_next = '0;
      integrator_next = '0;
      trim_next = '0;
      gain_next = 16'd4096;
    end
  end

  // STAGE 14: PHASE ACCUMULATE
  logic [31:0] sum_b;
  logic [31:0] carry_b;
  logic [31:0] sum_c;
  logic [31:0] carry_c;

  assign sum_b = sum_a_14 ^ carry_a_14 ^ integral_step_14;
  assign carry_b = ((sum_a_14 & carry_a_14) | (sum_a_14 & integral_step_14) | (carry_a_14 & integral_step_14)) << 1;
  assign sum_c = sum_b ^ carry_b ^ proportional_step_14;
  assign carry_c = ((sum_b & carry_b) | (sum_b & proportional_step_14) | (carry_b & proportional_step_14)) << 1;
  assign phase_next = live[14] ? sum_c + carry_c : '0;

endmodule
