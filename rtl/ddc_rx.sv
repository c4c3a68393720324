// Fronthaul carrier deaggregation receiver, top level.
module ddc_rx #(
  parameter int K = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] adc_data,
  input  logic        adc_valid,
  input  logic        frame_strobe,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [15:0] tx_i,
  output logic [15:0] tx_q,
  output logic [2:0]  tx_carrier,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_rst_n;
  logic port_clk;
  logic port_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  clock_mux u_clock_mux (
    .clk_func  (reg_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (port_clk)
  );

  reset_sync u_reg_reset (
    .clk       (port_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // The chains are stitched after placement, which also connects scan_in.
  assign scan_out = 8'd0;

  // ADC CAPTURE AND DELAY LINE
  logic               sample_live;
  logic signed [13:0] sample;
  logic               strobe;
  logic               gap;
  logic [12:0]        write_index;
  logic [13:0]        fill;
  logic [7:0]         wr_enable;
  logic [8:0]         wr_row;
  logic [31:0]        wr_word;
  logic [7:0]         rd_enable;
  logic [8*9-1:0]     rd_row;
  logic [8*32-1:0]    rd_word;

  adc_capture u_adc_capture (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .frame_strobe (frame_strobe),
    .sample_live  (sample_live),
    .sample       (sample),
    .strobe       (strobe),
    .gap          (gap)
  );

  delay_write u_delay_write (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sample_live (sample_live),
    .sample      (sample),
    .write_index (write_index),
    .fill        (fill),
    .wr_enable   (wr_enable),
    .wr_row      (wr_row),
    .wr_word     (wr_word)
  );

  // SRAM BANKS
  sram_512x32 u_bank0 (
    .clk       (clk),
    .deselect  (scan_en),
    .wr_enable (wr_enable[0]),
    .wr_row    (wr_row),
    .wr_word   (wr_word),
    .rd_enable (rd_enable[0]),
    .rd_row    (rd_row[0*9 +: 9]),
    .rd_word   (rd_word[0*32 +: 32])
  );

  sram_512x32 u_bank1 (
    .clk       (clk),
    .deselect  (scan_en),
    .wr_enable (wr_enable[1]),
    .wr_row    (wr_row),
    .wr_word   (wr_word),
    .rd_enable (rd_enable[1]),
    .rd_row    (rd_row[1*9 +: 9]),
    .rd_word   (rd_word[1*32 +: 32])
  );

  sram_512x32 u_bank2 (
    .clk       (clk),
    .deselect  (scan_en),
    .wr_enable (wr_enable[2]),
    .wr_row    (wr_row),
    .wr_word   (wr_word),
    .rd_enable (rd_enable[2]),
    .rd_row    (rd_row[2*9 +: 9]),
    .rd_word   (rd_word[2*32 +: 32])
  );

  sram_512x32 u_bank3 (
    .clk       (clk),
    .deselect  (scan_en),
    .wr_enable (wr_enable[3]),
    .wr_row    (wr_row),
    .wr_word   (wr_word),
    .rd_enable (rd_enable[3]),
    .rd_row    (rd_row[3*9 +: 9]),
    .rd_word   (rd_word[3*32 +: 32])
  );

  sram_512x32 u_bank4 (
    .clk       (clk),
    .deselect  (scan_en),
    .wr_enable (wr_enable[4]),
    .wr_row    (wr_row),
    .wr_word   (wr_word),
    .rd_enable (rd_enable[4]),
    .rd_row    (rd_row[4*9 +: 9]),
    .rd_word   (rd_word[4*32 +: 32])
  );

  sram_512x32 u_bank5 (
    .clk       (clk),
    .deselect  (scan_en),
    .wr_enable (wr_enable[5]),
    .wr_row    (wr_row),
    .wr_word   (wr_word),
    .rd_enable (rd_enable[5]),
    .rd_row    (rd_row[5*9 +: 9]),
    .rd_word   (rd_word[5*32 +: 32])
  );

  sram_512x32 u_bank6 (
    .clk       (clk),
    .deselect  (scan_en),
    .wr_enable (wr_enable[6]),
    .wr_row    (wr_row),
    .wr_word   (wr_word),
    .rd_enable (rd_enable[6]),
    .rd_row    (rd_row[6*9 +: 9]),
    .rd_word   (rd_word[6*32 +: 32])
  );

  sram_512x32 u_bank7 (
    .clk       (clk),
    .deselect  (scan_en),
    .wr_enable (wr_enable[7]),
    .wr_row    (wr_row),
    .wr_word   (wr_word),
    .rd_enable (rd_enable[7]),
    .rd_row    (rd_row[7*9 +: 9]),
    .rd_word   (rd_word[7*32 +: 32])
  );

  // ANALYSIS BANK
  logic               lane_valid;
  logic [2:0]         lane_cycle;
  logic [2*K*14-1:0]  lane_sample;
  logic               lane_hop_odd;
  logic               lane_strobe;
  logic [2:0]         lane_strobe_offset;
  logic               fold_valid;
  logic [2:0]         fold_cycle;
  logic signed [31:0] fold_low;
  logic signed [31:0] fold_high;
  logic               fold_hop_odd;
  logic               fold_strobe;
  logic [2:0]         fold_strobe_offset;
  logic               bins_valid;
  logic [7*18-1:0]    bin_i;
  logic [7*18-1:0]    bin_q;
  logic               bins_strobe;
  logic [2:0]         bins_strobe_offset;
  logic [12:0]        delay;

  history_read #(.K(K)) u_history_read (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .sample_live        (sample_live),
    .write_index        (write_index),
    .fill               (fill),
    .delay              (delay),
    .strobe             (strobe),
    .rd_word            (rd_word),
    .rd_enable          (rd_enable),
    .rd_row             (rd_row),
    .lane_valid         (lane_valid),
    .lane_cycle         (lane_cycle),
    .lane_sample        (lane_sample),
    .lane_hop_odd       (lane_hop_odd),
    .lane_strobe        (lane_strobe),
    .lane_strobe_offset (lane_strobe_offset)
  );

  wola_weight #(.K(K)) u_wola_weight (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lane_valid         (lane_valid),
    .lane_cycle         (lane_cycle),
    .lane_sample        (lane_sample),
    .lane_hop_odd       (lane_hop_odd),
    .lane_strobe        (lane_strobe),
    .lane_strobe_offset (lane_strobe_offset),
    .fold_valid         (fold_valid),
    .fold_cycle         (fold_cycle),
    .fold_low           (fold_low),
    .fold_high          (fold_high),
    .fold_hop_odd       (fold_hop_odd),
    .fold_strobe        (fold_strobe),
    .fold_strobe_offset (fold_strobe_offset)
  );

  rfft16 u_rfft16 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .fold_valid         (fold_valid),
    .fold_cycle         (fold_cycle),
    .fold_low           (fold_low),
    .fold_high          (fold_high),
    .fold_hop_odd       (fold_hop_odd),
    .fold_strobe        (fold_strobe),
    .fold_strobe_offset (fold_strobe_offset),
    .bins_valid         (bins_valid),
    .bin_i              (bin_i),
    .bin_q              (bin_q),
    .bins_strobe        (bins_strobe),
    .bins_strobe_offset (bins_strobe_offset)
  );

  // CARRIER LANE
  logic               slot_valid;
  logic [2:0]         slot;
  logic               slot_enable;
  logic signed [17:0] slot_i;
  logic signed [17:0] slot_q;
  logic               slot_strobe;
  logic [2:0]         slot_strobe_offset;
  logic               word_valid;
  logic [2:0]         word_carrier;
  logic [15:0]        word_i;
  logic [15:0]        word_q;
  logic [5:0]         sat_event;
  logic [5:0]         phase_lock;
  logic [5:0]         timing_lock;
  logic [5:0]         drop_event;
  logic [5:0]         enable;
  logic [17:0]        carrier_bin;
  logic [191:0]       freq;
  logic [89:0]        agc_target;
  logic [23:0]        agc_rate;
  logic [23:0]        loop_kc;
  logic [23:0]        loop_kpf;
  logic [23:0]        loop_kif;
  logic [23:0]        loop_kpt;
  logic [23:0]        loop_kit;
  logic [95:0]        timing_target;

  lane_sched u_lane_sched (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bins_valid         (bins_valid),
    .bin_i              (bin_i),
    .bin_q              (bin_q),
    .bins_strobe        (bins_strobe),
    .bins_strobe_offset (bins_strobe_offset),
    .enable             (enable),
    .carrier_bin        (carrier_bin),
    .slot_valid         (slot_valid),
    .slot               (slot),
    .slot_enable        (slot_enable),
    .slot_i             (slot_i),
    .slot_q             (slot_q),
    .slot_strobe        (slot_strobe),
    .slot_strobe_offset (slot_strobe_offset)
  );

  carrier_lane u_carrier_lane (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .slot_valid         (slot_valid),
    .slot               (slot),
    .slot_enable        (slot_enable),
    .slot_i             (slot_i),
    .slot_q             (slot_q),
    .slot_strobe        (slot_strobe),
    .slot_strobe_offset (slot_strobe_offset),
    .freq               (freq),
    .agc_target         (agc_target),
    .agc_rate           (agc_rate),
    .loop_kc            (loop_kc),
    .loop_kpf           (loop_kpf),
    .loop_kif           (loop_kif),
    .loop_kpt           (loop_kpt),
    .loop_kit           (loop_kit),
    .timing_target      (timing_target),
    .word_valid         (word_valid),
    .word_carrier       (word_carrier),
    .word_i             (word_i),
    .word_q             (word_q),
    .sat_event          (sat_event),
    .phase_lock         (phase_lock),
    .timing_lock        (timing_lock)
  );

  // CARRIER STREAM
  tx_stream u_tx_stream (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_carrier (word_carrier),
    .word_i       (word_i),
    .word_q       (word_q),
    .tx_ready     (tx_ready),
    .tx_valid     (tx_valid),
    .tx_i         (tx_i),
    .tx_q         (tx_q),
    .tx_carrier   (tx_carrier),
    .drop_event   (drop_event)
  );

  // REGISTER PORT
  logic        req_level;
  logic        req_seen;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] ack_rdata;

  reg_front u_reg_front (
    .reg_clk   (port_clk),
    .reg_rst_n (port_rst_n),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .req_level (req_level),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack_level (ack_level),
    .ack_rdata (ack_rdata)
  );

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (req_level),
    .q     (req_seen)
  );

  reg_file #(.K(K)) u_reg_file (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req_level     (req_seen),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_level     (ack_level),
    .ack_rdata     (ack_rdata),
    .gap           (gap),
    .strobe        (strobe),
    .fill          (fill),
    .sat_event     (sat_event),
    .drop_event    (drop_event),
    .phase_lock    (phase_lock),
    .timing_lock   (timing_lock),
    .enable        (enable),
    .delay         (delay),
    .carrier_bin   (carrier_bin),
    .freq          (freq),
    .agc_target    (agc_target),
    .agc_rate      (agc_rate),
    .loop_kc       (loop_kc),
    .loop_kpf      (loop_kpf),
    .loop_kif      (loop_kif),
    .loop_kpt      (loop_kpt),
    .loop_kit      (loop_kit),
    .timing_target (timing_target)
  );

endmodule
