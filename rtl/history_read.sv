// Delay-line window reads, one per bank and cycle, rotated onto the lanes.
module history_read #(
  parameter int K = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sample_live,
  input  logic [12:0]       write_index,
  input  logic [13:0]       fill,
  input  logic [12:0]       delay,
  input  logic              strobe,
  input  logic [8*32-1:0]   rd_word,
  output logic [7:0]        rd_enable,
  output logic [8*9-1:0]    rd_row,
  output logic              lane_valid,
  output logic [2:0]        lane_cycle,
  output logic [2*K*14-1:0] lane_sample,
  output logic              lane_hop_odd,
  output logic              lane_strobe,
  output logic [2:0]        lane_strobe_offset
);

  localparam int LANES = 2 * K;
  localparam int TAPS = 16 * K;

  // HOP START
  logic               hop_start;
  logic [12:0]        hop_base;  // index of tap 0, 8h - 1 - D
  logic signed [14:0] hop_written;  // taps already written, F - D
  logic               hop_odd;

  assign hop_start = sample_live && write_index[2:0] == 3'd0;

  always_ff @(posedge clk) begin
    if (hop_start) begin
      hop_base <= {write_index[12:3] + ~delay[12:3], ~delay[2:0]};
      hop_written <= $signed({1'b0, fill}) - $signed({2'b00, delay});
      hop_odd <= write_index[3];
    end
  end

  // WINDOW SETUP
  logic        hop_setup;
  logic        read_active;
  logic [6:0]  written_taps;
  logic [12:0] read_index;  // tap of lane 0
  logic [6:0]  open_count;  // written taps + 7 - read cycle
  logic        read_odd;

  assign hop_setup = write_index[2:0] == 3'd1;

  always_comb begin
    if (hop_written < 0) begin
      written_taps = '0;
    end else if (hop_written > 15'(TAPS)) begin
      written_taps = 7'(TAPS);
    end else begin
      written_taps = hop_written[6:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else if (hop_setup) begin
      read_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hop_setup) begin
      read_index <= hop_base;
      open_count <= written_taps + 7'd7;
      read_odd <= hop_odd;
    end else begin
      read_index <= read_index - 13'd1;
      open_count <= open_count - 7'd1;
    end
  end

  // READ ISSUE
  // Lane j reads index read_index - 8j, which sits in bank read_group - j.
  logic [2:0] read_group;
  logic [3:0] lanes_open;  // lanes whose tap is written
  logic [2:0] read_cycle;
  logic [2:0] bank_lane [8];
  logic [7:0] issue_enable;
  logic [8:0] issue_row [8];

  assign read_group = read_index[5:3];
  assign lanes_open = open_count[6:3];
  assign read_cycle = write_index[2:0] - 3'd2;  // reads start two cycles into the hop

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_lane[b] = read_group - 3'(b);
      issue_enable[b] = read_active && {1'b0, bank_lane[b]} < lanes_open;
      issue_row[b] = {read_index[12:6] - 7'(3'(b) > read_group), read_index[2:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_enable <= '0;
    end else begin
      rd_enable <= issue_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      rd_row[9*b +: 9] <= issue_row[b];
    end
  end

  // BANK CHECK
  // Checked at the clock edge so that settling values and the time before reset never trip it.
  logic [12:0] lane_index [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_index[j] = read_index - 13'(8 * j);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (rst_n && read_active && j < lanes_open) begin
        assert (issue_enable[lane_index[j][5:3]]
                && bank_lane[lane_index[j][5:3]] == 3'(j)
                && issue_row[lane_index[j][5:3]] == {lane_index[j][12:6], lane_index[j][2:1]})
          else $error("history_read: lane %0d finds no bank of its own for index %0d", j, lane_index[j]);
      end
    end
  end

  // READ PIPELINE
  // Stages: row flops, macro input latch, capture flops.
  typedef struct packed {
    logic       odd;
    logic [2:0] cycle;
    logic [3:0] open;
    logic [2:0] group;
    logic       upper;
  } read_tag_t;

  logic [2:0] active_pipe;
  read_tag_t  issue_tag;
  read_tag_t  row_tag;
  read_tag_t  macro_tag;
  read_tag_t  capture_tag;

  assign issue_tag.odd = read_odd;
  assign issue_tag.cycle = read_cycle;
  assign issue_tag.open = lanes_open;
  assign issue_tag.group = read_group;
  assign issue_tag.upper = read_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_pipe <= '0;
    end else begin
      active_pipe <= {active_pipe[1:0], read_active};
    end
  end

  always_ff @(posedge clk) begin
    row_tag <= issue_tag;
    macro_tag <= row_tag;
    capture_tag <= macro_tag;
  end

  // CAPTURE FLOPS
  // Read data settle only after the falling edge, so dout1 goes straight into these flops.
  logic [8*32-1:0] captured;

  always_ff @(posedge clk) begin
    captured <= rd_word;
  end

  // ROTATION TO LANES
  // Lane j takes bank group - j: reverse the banks, then rotate by the group.
  logic [13:0] half [8];
  logic [13:0] reversed [8];
  logic [13:0] rotate_one [8];
  logic [13:0] rotate_two [8];
  logic [13:0] rotated [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      half[b] = capture_tag.upper ? captured[32*b+16 +: 14] : captured[32*b +: 14];
    end

    for (int m = 0; m < 8; m++) begin
      reversed[m] = half[(8 - m) % 8];
    end

    for (int j = 0; j < 8; j++) begin
      rotate_one[j] = capture_tag.group[0] ? reversed[(j + 7) % 8] : reversed[j];
    end

    for (int j = 0; j < 8; j++) begin
      rotate_two[j] = capture_tag.group[1] ? rotate_one[(j + 6) % 8] : rotate_one[j];
    end

    for (int j = 0; j < 8; j++) begin
      rotated[j] = capture_tag.group[2] ? rotate_two[(j + 4) % 8] : rotate_two[j];
    end
  end

  // LANE OUTPUT
  // Taps not yet written leave as zero, whatever the macro returned.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= active_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    lane_cycle <= capture_tag.cycle;
    lane_hop_odd <= capture_tag.odd;
    for (int j = 0; j < LANES; j++) begin
      lane_sample[14*j +: 14] <= j < capture_tag.open ? rotated[j] : '0;
    end
  end

  // FRAME STROBE TAG
  // The tag of hop h is loaded as hop h + 1 starts and is still held at lane cycle 7 of hop h.
  logic       strobe_seen;
  logic [2:0] strobe_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
      strobe_offset <= '0;
      lane_strobe <= 1'b0;
      lane_strobe_offset <= '0;
    end else if (write_index[2:0] == 3'd0) begin
      strobe_seen <= strobe;
      strobe_offset <= '0;
      lane_strobe <= strobe_seen;
      lane_strobe_offset <= strobe_offset;
    end else if (strobe) begin
      strobe_seen <= 1'b1;
      strobe_offset <= write_index[2:0];
    end
  end

endmodule
