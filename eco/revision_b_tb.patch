--- a/tb/ddc_rx_tb.sv
+++ b/tb/ddc_rx_tb.sv
@@ -1,6 +1,8 @@
 `timescale 1ns/1ps
 
-module ddc_rx_tb;
+module ddc_rx_tb #(
+  parameter int REVISION = 1
+);
 
   // CONSTANTS
 
@@ -45,6 +47,7 @@
   real         period_ns = 13.0208;
   logic        clk = 1'b0;
   logic        reg_clk = 1'b0;
+  bit          reg_clk_hold = 1'b0;           // holds reg_clk low to place a write on one clk edge
   logic        rst_n = 1'b1;
   logic        reg_rst_n = 1'b1;
   logic [13:0] adc_data = '0;
@@ -63,7 +66,7 @@
   logic [31:0] reg_rdata;
   logic [7:0]  scan_out;
 
-  ddc_rx dut (
+  ddc_rx #(.REVISION(REVISION)) dut (
     .clk          (clk),
     .rst_n        (rst_n),
     .adc_data     (adc_data),
@@ -91,6 +94,7 @@
   // RESULTS
 
   string test_name = "workload";
+  string case_arg = "";
   int    errors = 0;
   int    error_lines = 0;
   bit    checks_on = 1'b0;
@@ -109,6 +113,7 @@
   int  edge_count = 0;
   int  sample_edge0 = 32'h4000_0000;
   int  now_sample = -32'h4000_0000;
+  real edge_ns = 0.0;                          // time of the latest rising clk edge
   real rst_fall_ns = 0.0;
   real rst_rise_ns = 0.0;
 
@@ -116,6 +121,7 @@
 
   logic [31:0] meta_mem [0:7];
   logic [15:0] stim_mem [0:65535];
+  int          stim_base = 0;                 // stimulus line of sample 0 in this segment
   logic [39:0] config_mem [0:255];
   logic [35:0] expect_mem [0:65535];
   logic [15:0] lock_mem [0:LOCK_HOPS_MAX-1];  // model's CSTATUS lock bits after each hop
@@ -185,6 +191,7 @@
   logic [31:0] pair_words_b [0:16383];
   int          pair_count_a = 0;
   int          pair_count_b = 0;
+  int          exp_limit = 65536;             // first expected word of the next segment
 
   // REGISTER PORT STATE
 
@@ -231,12 +238,17 @@
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("case=%s", case_arg));
     void'($value$plusargs("period_ns=%f", period_ns));
     fork
       forever #(period_ns / 2.0) clk = ~clk;
       begin
         #7.3;
-        forever #(REG_HALF_NS) reg_clk = ~reg_clk;
+        forever begin
+          #(REG_HALF_NS);
+          wait (!reg_clk_hold);
+          reg_clk = ~reg_clk;
+        end
       end
       begin
         #3ms;
@@ -250,6 +262,7 @@
   always @(posedge clk) begin
     edge_count = edge_count + 1;
     now_sample = edge_count - sample_edge0;
+    edge_ns = $realtime;
     if (now_sample == window_start)
       window_start_ns = $realtime;
     if (now_sample == window_end)
@@ -340,7 +353,7 @@
       return;
     while (exp_ptr < case_e && skip_mask[expect_mem[exp_ptr][34:32]])
       exp_ptr = exp_ptr + 1;
-    if (exp_ptr >= case_e)
+    if (exp_ptr >= case_e || exp_ptr >= exp_limit)
       return;
     if (cmp_mode == CMP_EXACT) begin
       if (expect_mem[exp_ptr] != word) begin
@@ -382,6 +395,7 @@
     forbid_mask = '0;
     pair_count_a = 0;
     pair_count_b = 0;
+    exp_limit = 65536;
     for (int c = 0; c < 8; c++) begin
       lost[c] = 0;
       words_total[c] = 0;
@@ -399,7 +413,7 @@
     next_sample = now_sample + 1;
     line = 16'h4000;
     if (stim_mode == STIM_CASE && next_sample >= 0 && next_sample < case_n)
-      line = stim_mem[next_sample];
+      line = stim_mem[stim_base + next_sample];
     else if (stim_mode == STIM_TONE)
       line = {2'b01, tone_table[next_sample & 15]};
 
@@ -789,6 +803,7 @@
     logic [15:0] line;
     case_name = name;
     dir = {"tests/cases/", name, "/"};
+    stim_base = 0;
 
     // A missing file leaves the marker in place.
     for (int k = 0; k < 8; k++)
@@ -1906,6 +1921,132 @@
     case_end_checks(1'b0);
   endtask
 
+  // TEST: TIMED EVENTS
+
+  localparam int EVENTS_MAX = 64;
+  localparam int WRITE_EDGES = 3;             // clk edges from the reg_clk edge that takes reg_req to the write
+
+  logic [63:0] event_mem [0:EVENTS_MAX-1];
+  int          event_count = 0;
+  int          delay_landed = -1;             // sample of the edge on which DELAY last changed
+
+  always @(dut.u_reg_file.delay)
+    delay_landed = now_sample;
+
+  task automatic events_load(input string name);
+    for (int k = 0; k < EVENTS_MAX; k++)
+      event_mem[k] = '1;
+    $readmemh({"tests/cases/", name, "/events.hex"}, event_mem);
+    event_count = 0;
+    while (event_count < EVENTS_MAX && event_mem[event_count][63:60] != 4'hF)
+      event_count = event_count + 1;
+    if (event_count == EVENTS_MAX || event_mem[event_count] != 64'hF000_0000_0000_0000)
+      fatal($sformatf("case %s: events.hex missing or without its end line", name));
+  endtask
+
+  // STATUS expected at the end, from the last segment's stimulus
+  task automatic scan_segment();
+    case_gap_any = 1'b0;
+    case_strobe_any = 1'b0;
+    for (int t = stim_base; t < stim_base + case_n; t++) begin
+      if (!stim_mem[t][14])
+        case_gap_any = 1'b1;
+      if (stim_mem[t][15])
+        case_strobe_any = 1'b1;
+    end
+  endtask
+
+  // A DELAY write that takes effect on the edge of sample `at`. The request is raised with reg_clk
+  // held low, and reg_clk rises half a clk period after edge at - WRITE_EDGES. The bench cannot
+  // otherwise place a write on one edge, since reg_clk runs asynchronously to clk. The DELAY
+  // register is probed to confirm the edge.
+  task automatic timed_write(input int at, input logic [7:0] addr, input logic [31:0] wdata);
+    real         release_ns;
+    logic [31:0] data;
+    if (addr != A_DELAY)
+      fatal($sformatf("timed write to 0x%02h: only DELAY is probed", addr));
+    forever begin
+      @(negedge reg_clk);
+      release_ns = edge_ns + (at - WRITE_EDGES + sample_edge0 - edge_count + 0.5) * period_ns;
+      if (release_ns - $realtime < REG_HALF_NS)
+        fatal($sformatf("timed write for sample %0d started too late, at sample %0d", at, now_sample));
+      if (release_ns - $realtime < 3.0 * REG_HALF_NS)
+        break;
+    end
+    reg_clk_hold = 1'b1;
+    delay_landed = -1;
+    fork
+      begin
+        #(release_ns - $realtime);
+        reg_clk_hold = 1'b0;
+      end
+      reg_access(1'b1, addr, wdata, data, 1'b1);
+    join
+    if (data != written_value(addr, wdata))
+      fail($sformatf("timed write 0x%02h <= %h acknowledged with %h", addr, wdata, data));
+    if (delay_landed != at)
+      fail($sformatf("timed write of DELAY took effect on the edge of sample %0d, not %0d", delay_landed, at));
+  endtask
+
+  // Core reset after sample `at`. Words of the segment up to the boundary must have arrived,
+  // later ones are cut by the reset, and the next segment starts from sample 0.
+  task automatic segment_reset(input int at, input int boundary);
+    wait_sample(at);
+    if (now_sample != at)
+      fatal($sformatf("core reset for sample %0d reached at sample %0d", at, now_sample));
+    if (exp_ptr != boundary)
+      fail($sformatf("case %s: %0d of %0d expected words before the core reset", case_name, exp_ptr, boundary));
+    exp_ptr = boundary;
+    reset_junk = 1'b1;
+    stim_base = stim_base + at + 1;
+    case_n = case_n - at - 1;
+    core_reset_pulse();
+    scan_segment();
+  endtask
+
+  // Lock bits are modelled for the last segment only, so they are read there.
+  task automatic run_events_case(input string name);
+    logic [63:0] item;
+    int          last_reset;
+    case_load(name);
+    events_load(name);
+    last_reset = -1;
+    for (int k = 0; k < event_count; k++)
+      if (event_mem[k][63:60] == 4'h2)
+        last_reset = k;
+    case_start();
+    for (int k = 0; k < event_count; k++)
+      if (event_mem[k][63:60] == 4'h2) begin
+        exp_limit = int'(event_mem[k][31:0]);
+        break;
+      end
+
+    for (int k = 0; k < event_count; k++) begin
+      item = event_mem[k];
+      case (item[63:60])
+        4'h1: begin
+          if (k > last_reset)
+            watch_locks(int'(item[59:40]) - 200);
+          timed_write(int'(item[59:40]), item[39:32], item[31:0]);
+        end
+        4'h2: begin
+          segment_reset(int'(item[59:40]), int'(item[31:0]));
+          exp_limit = case_e;
+          for (int next = k + 1; next < event_count; next++)
+            if (event_mem[next][63:60] == 4'h2) begin
+              exp_limit = int'(event_mem[next][31:0]);
+              break;
+            end
+        end
+        default: fatal($sformatf("case %s: event %0d is %h", name, k, item));
+      endcase
+    end
+    watch_locks(case_n);
+    case_wait_end();
+    case_end_checks(1'b0);
+    $display("case %s: %0d timed events", name, event_count);
+  endtask
+
   // MAIN
 
   initial begin
@@ -1925,6 +2066,8 @@
       "freq_lock": test_freq_lock();
       "backpressure": test_backpressure();
       "gaps_enable": test_gaps_enable();
+      "case": run_case(case_arg);
+      "events": run_events_case(case_arg);
       default: fatal({"unknown test ", test_name});
     endcase
     wait_clocks(10);
