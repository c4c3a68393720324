--- a/rtl/ddc_rx.sv
+++ b/rtl/ddc_rx.sv
@@ -1,6 +1,7 @@
 // Fronthaul carrier deaggregation receiver, top level.
 module ddc_rx #(
-  parameter int K = 3
+  parameter int K = 3,
+  parameter int REVISION = 0  // 0 for revision A, 1 for revision B
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -203,7 +204,7 @@
   logic [2:0]         bins_strobe_offset;
   logic [12:0]        delay;
 
-  history_read #(.K(K)) u_history_read (
+  history_read #(.K(K), .REVISION(REVISION)) u_history_read (
     .clk                (clk),
     .rst_n              (core_rst_n),
     .sample_live        (sample_live),
--- a/rtl/history_read.sv
+++ b/rtl/history_read.sv
@@ -1,6 +1,7 @@
 // Delay-line window reads, one per bank and cycle, rotated onto the lanes.
 module history_read #(
-  parameter int K = 4
+  parameter int K = 4,
+  parameter int REVISION = 0
 ) (
   input  logic              clk,
   input  logic              rst_n,
@@ -23,6 +24,28 @@
   localparam int LANES = 2 * K;
   localparam int TAPS = 16 * K;
 
+  // READ OFFSET
+  logic [12:0] read_delay;  // D of the coming hop
+
+  if (REVISION == 0) begin : g_register_delay
+    assign read_delay = delay;
+  end else begin : g_strobe_delay
+    // Reset to the DELAY register's reset value so that no hop reads from
+    // an unknown offset before the first strobe. The kit's enable flops
+    // have no reset, so this must stay a resettable flop with a load mux.
+    logic [12:0] delay_shadow;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        delay_shadow <= 13'd16;
+      end else if (strobe) begin
+        delay_shadow <= delay;
+      end
+    end
+
+    assign read_delay = delay_shadow;
+  end
+
   // HOP START
   logic               hop_start;
   logic [12:0]        hop_base;  // index of tap 0, 8h - 1 - D
@@ -33,8 +56,8 @@
 
   always_ff @(posedge clk) begin
     if (hop_start) begin
-      hop_base <= {write_index[12:3] + ~delay[12:3], ~delay[2:0]};
-      hop_written <= $signed({1'b0, fill}) - $signed({2'b00, delay});
+      hop_base <= {write_index[12:3] + ~read_delay[12:3], ~read_delay[2:0]};
+      hop_written <= $signed({1'b0, fill}) - $signed({2'b00, read_delay});
       hop_odd <= write_index[3];
     end
   end
