--- a/tb/ocm_tb.sv
+++ b/tb/ocm_tb.sv
@@ -113,6 +113,7 @@
   localparam logic [15:0] RESEQ_WAIT_ADDR = 16'h0010;
   localparam logic [15:0] HALF_STATE_ADDR = 16'h0014;
   localparam logic [15:0] REVISION_ADDR = 16'h0018;
+  localparam logic [15:0] FIFO_HIGH_WATER_ADDR = 16'h001C;
   localparam logic [15:0] RD_UNOWNED_ADDR = 16'h0060;
   localparam logic [15:0] RELEASE_UNOWNED_ADDR = 16'h0064;
   localparam logic [15:0] HEADER_ERROR_ADDR = 16'h0068;
@@ -127,7 +128,7 @@
   string test_name;
   longint unsigned cycle = 0;
   longint unsigned watchdog_limit = 400000;
-  int revision = 0;               // metal revision that REVISION must read
+  int revision = 1;               // metal revision that REVISION must read
   bit finished = 1'b0;
 
   task automatic fail(input string reason);
@@ -277,6 +278,12 @@
   longint unsigned stall_cycles;
   int stalls_shown;
 
+  // input FIFO since the last core reset
+  int words_since_reset = 0;
+  int descriptors_since_reset = 0;
+  int fifo_bound = 0;                      // most entries the FIFO can have held
+  longint unsigned fifo_drops_since_reset = 0;
+
   // CODEWORD STARTS OF THE STIMULUS
   function automatic bit entry_behind(input logic [47:0] entry, input logic [3:0] symbol);
     logic [3:0] behind;
@@ -550,6 +557,10 @@
     if (rst_n === 1'b0) begin
       since_reset_rise = 0;
       profile_enable_written = 8'h0;
+      words_since_reset = 0;
+      descriptors_since_reset = 0;
+      fifo_bound = 0;
+      fifo_drops_since_reset = 0;
       half_decoder = '{'{0, 0}, '{0, 0}};
       cw_filling = '{0, 0};
       opening_half = '{0, 0};
@@ -717,6 +728,16 @@
     // released descriptors
     if (desc_valid === 1'b1 && desc_ready === 1'b1)
       check_descriptor(desc_data);
+
+    // input FIFO bound
+    // A frame is at least eight bytes long, so a payload word ends one frame at most. The FIFO can
+    // therefore hold no more than the words taken less the descriptors released.
+    if (ldpc_pl_valid === 1'b1 && ldpc_pl_ready === 1'b1)
+      words_since_reset++;
+    if (desc_valid === 1'b1 && desc_ready === 1'b1)
+      descriptors_since_reset++;
+    if (words_since_reset - descriptors_since_reset > fifo_bound)
+      fifo_bound = words_since_reset - descriptors_since_reset > 16 ? 16 : words_since_reset - descriptors_since_reset;
   end
 
   task automatic check_descriptor(input logic [63:0] data);
@@ -943,6 +964,8 @@
     if (value[31:16] !== 16'h0)
       fail($sformatf("counter %h read %h, upper bits set", address, value));
     total = counter_sum[number] + longint'(value);
+    if (address[15:2] == FIFO_DROP_ADDR[15:2])
+      fifo_drops_since_reset += total;
     if (counter_sum[number] != 0)
       $display("counter %h: %0d in %0d polls with a count, %0d at the end", address, counter_sum[number],
                counter_hits[number], value);
@@ -1045,6 +1068,23 @@
       fail($sformatf("LOST %0d, skipped fields add up to %0d", lost, lost_seen));
   endtask
 
+  // The mark is at least 1 once a descriptor has passed the FIFO, and exactly 16 once an arrival was
+  // dropped there, because only a full FIFO drops.
+  task automatic check_high_water();
+    longint unsigned drops;
+    int low;
+    logic [31:0] mark;
+    read_counter_total(FIFO_DROP_ADDR, drops);
+    low = descriptors_since_reset > 0 || fifo_drops_since_reset > 0 ? 1 : 0;
+    if (fifo_drops_since_reset > 0)
+      low = 16;
+    apb_read(FIFO_HIGH_WATER_ADDR, mark);
+    $display("FIFO_HIGH_WATER %0d after %0d payload words, %0d descriptors and %0d FIFO drops, expected %0d to %0d",
+             mark, words_since_reset, descriptors_since_reset, fifo_drops_since_reset, low, fifo_bound);
+    if (mark[31:5] !== 27'h0 || int'(mark) < low || int'(mark) > fifo_bound)
+      fail($sformatf("FIFO_HIGH_WATER %h, expected %0d to %0d", mark, low, fifo_bound));
+  endtask
+
   task automatic run_scenario(input string name);
     load_scenario(name);
     traffic_reset();
@@ -1154,7 +1194,7 @@
       "codewords": run_codewords();
       "frames": run_plain("frames");
       "reseq": run_plain("reseq");
-      "reseq_drops": run_plain("reseq_drops");
+      "reseq_drops": run_reseq_drops();
       "apb": run_apb();
       "ldpc": run_ldpc();
       "reset_core": run_reset_core();
@@ -1170,6 +1210,7 @@
   task automatic run_plain(input string name);
     poll_enable = 1'b1;
     run_scenario(name);
+    check_high_water();
     if (pt_checked < 100)
       fail("pass-through checked too few cycles");
     if (timed_word.size() != 0)
@@ -1178,6 +1219,33 @@
       $display("%0d releases inside their gap timer window", timed_checked);
   endtask
 
+  // The FIFO filled and dropped, so the mark is 16. Reads, writes and an APB reset leave it, and a
+  // core reset alone clears it.
+  task automatic run_reseq_drops();
+    run_plain("reseq_drops");
+    if (fifo_drops_since_reset == 0)
+      fail("reseq_drops: no FIFO drop counted");
+    apb_check(FIFO_HIGH_WATER_ADDR, 32'd16);
+    apb_write(FIFO_HIGH_WATER_ADDR, 32'h0);
+    apb_check(FIFO_HIGH_WATER_ADDR, 32'd16);
+
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (5)
+      @(negedge pclk);
+    presetn = 1'b1;
+    repeat (4)
+      @(negedge pclk);
+    apb_check(FIFO_HIGH_WATER_ADDR, 32'd16);
+
+    @(negedge clk);
+    rst_n = 1'b0;
+    clk_cycles(5);
+    rst_n = 1'b1;
+    clk_cycles(30);
+    apb_check(FIFO_HIGH_WATER_ADDR, 32'h0);
+  endtask
+
   // the codeword cases, then the stale-list case from a fresh core reset
   task automatic run_codewords();
     run_plain("codewords");
@@ -1218,6 +1286,7 @@
         $display("FIGURE ingress_stall_cycles %0d", stall_cycles);
       end
     join
+    check_high_water();
     $display("workload: %0d rows read, %0d payload words, %0d descriptors", reads_checked, pl_sent, desc_seen);
   endtask
 
@@ -1232,11 +1301,14 @@
     apb_check(ID_ADDR, ID_VALUE);
     apb_check(REVISION_ADDR, 32'(revision));
 
-    // A write to REVISION is taken without an error. The reset values read after it show that it
-    // reached no other register.
+    // Writes to REVISION and FIFO_HIGH_WATER are taken without an error. The reset values read after
+    // them show that they reached no other register.
     apb_write(REVISION_ADDR, ~32'(revision));
     apb_check(REVISION_ADDR, 32'(revision));
     apb_check(REVISION_ADDR | 16'h3, 32'(revision));
+    apb_check(FIFO_HIGH_WATER_ADDR, 32'h0);
+    apb_write(FIFO_HIGH_WATER_ADDR, 32'hFFFFFFFF);
+    apb_check(FIFO_HIGH_WATER_ADDR, 32'h0);
     apb_check(CTRL_ADDR, 32'h0);
     apb_check(PROFILE_ENABLE_ADDR, 32'h0);
     apb_check(PROFILE_IN_USE_ADDR, 32'h0);
@@ -1274,8 +1346,6 @@
       apb_write(FLOW_ADDR + 16'(4 * flow), 32'h0);
 
     // unmapped addresses
-    apb_check(16'h001C, 32'h0, 32'h0, 1'b1);
-    apb_write(16'h001C, 32'h1, 1'b1);
     apb_check(16'h003C, 32'h0, 32'h0, 1'b1);
     apb_check(16'h005C, 32'h0, 32'h0, 1'b1);
     apb_check(16'h007C, 32'h0, 32'h0, 1'b1);
@@ -1315,6 +1385,7 @@
 
     // traffic with table and flow accesses during it
     run_scenario("apb");
+    check_high_water();
     apb_check(REVISION_ADDR, 32'(revision));
   endtask
 
