// Slot sequencer that hands every carrier its bin sample once per hop.
module lane_sched (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bins_valid,
  input  logic [7*18-1:0]     bin_i,
  input  logic [7*18-1:0]     bin_q,
  input  logic                bins_strobe,
  input  logic [2:0]          bins_strobe_offset,
  input  logic [5:0]          enable,
  input  logic [6*3-1:0]      carrier_bin,
  output logic                slot_valid,
  output logic [2:0]          slot,
  output logic                slot_enable,
  output logic signed [17:0]  slot_i,
  output logic signed [17:0]  slot_q,
  output logic                slot_strobe,
  output logic [2:0]          slot_strobe_offset
);

  // SLOT COUNT
  // The bins of a hop stay on the ports until the next bins_valid, so slot s
  // is selected s cycles after bins_valid straight from the ports.
  logic [2:0] next_slot;

  assign next_slot = bins_valid ? 3'd0 : slot + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot <= '0;
    end else begin
      slot_valid <= slot_valid | bins_valid;
      slot <= next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && slot_valid) begin
      assert (bins_valid == (slot == 3'd7))
        else $error("lane_sched: bins_valid out of step with the slots");
    end
  end

  // BIN SELECT
  logic [2:0] bin;

  always_comb begin
    case (next_slot)
      3'd0:    bin = carrier_bin[2:0];
      3'd1:    bin = carrier_bin[5:3];
      3'd2:    bin = carrier_bin[8:6];
      3'd3:    bin = carrier_bin[11:9];
      3'd4:    bin = carrier_bin[14:12];
      default: bin = carrier_bin[17:15];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_enable <= 1'b0;
    end else begin
      slot_enable <= (next_slot < 3'd6) && enable[next_slot];
    end
  end

  always_ff @(posedge clk) begin
    case (bin)
      3'd2:    {slot_q, slot_i} <= {bin_q[18*1 +: 18], bin_i[18*1 +: 18]};
      3'd3:    {slot_q, slot_i} <= {bin_q[18*2 +: 18], bin_i[18*2 +: 18]};
      3'd4:    {slot_q, slot_i} <= {bin_q[18*3 +: 18], bin_i[18*3 +: 18]};
      3'd5:    {slot_q, slot_i} <= {bin_q[18*4 +: 18], bin_i[18*4 +: 18]};
      3'd6:    {slot_q, slot_i} <= {bin_q[18*5 +: 18], bin_i[18*5 +: 18]};
      3'd7:    {slot_q, slot_i} <= {bin_q[18*6 +: 18], bin_i[18*6 +: 18]};
      default: {slot_q, slot_i} <= {bin_q[18*0 +: 18], bin_i[18*0 +: 18]};
    endcase
    slot_strobe <= bins_strobe;
    slot_strobe_offset <= bins_strobe_offset;
  end

endmodule
