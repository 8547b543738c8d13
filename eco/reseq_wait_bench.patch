--- a/tb/ocm_tb.sv
+++ b/tb/ocm_tb.sv
@@ -1857,7 +1857,7 @@
 
   // DIRECTED PAYLOAD
   // These runs build their payload words and expected releases in the bench, so that the frame rate
-  // at the resequencer is exact: one word a cycle on channel 0, profile 0.
+  // at the resequencer is exact: one word a cycle, on channel 0 and profile 0 unless a frame gives others.
   localparam logic [19:0] FLOW0_SERVICE = 20'h3A5C1;
   localparam logic [19:0] FLOW1_SERVICE = 20'h0C7E2;
   localparam logic [19:0] FLOW5_SERVICE = 20'h61B94;
@@ -1892,7 +1892,8 @@
   endtask
 
   task automatic directed_frame(input int length, input logic [19:0] service, input logic [15:0] seq_number,
-                                input int wait_cycles = 0, input bit channel = 1'b0);
+                                input int wait_cycles = 0, input bit channel = 1'b0,
+                                input logic [1:0] profile = 2'd0);
     for (int word = 0; word < length / 8; word++) begin
       pl_total++;
       pl_mem[pl_total] = '0;
@@ -1904,6 +1905,7 @@
       end
       pl_mem[pl_total][89] = pl_total == 1;
       pl_mem[pl_total][88] = channel;
+      pl_mem[pl_total][87:86] = profile;
     end
   endtask
 
@@ -1914,11 +1916,12 @@
   endtask
 
   task automatic directed_release(input int flow, input int length, input logic [19:0] service,
-                                  input logic [15:0] seq_number, input int skipped, input bit channel = 1'b0);
+                                  input logic [15:0] seq_number, input int skipped, input bit channel = 1'b0,
+                                  input logic [1:0] profile = 2'd0);
     desc_total++;
     desc_mem[desc_total] = '0;
     desc_mem[desc_total][68:64] = 5'(flow);
-    desc_mem[desc_total][63:0] = {16'(length), seq_number, service, 4'(flow), 1'b1, channel, 2'b00,
+    desc_mem[desc_total][63:0] = {16'(length), seq_number, service, 4'(flow), 1'b1, channel, profile,
                                   4'(skipped > 15 ? 15 : skipped)};
   endtask
 
@@ -1949,7 +1952,7 @@
     apb_read(LOST_ADDR, lost);
   endtask
 
-  // The drop scenario, then the input rate, due entry and pool cases, each from a core reset
+  // The drop scenario, then the input rate, due entry, pool and waiting chain cases, each from a core reset
   task automatic run_reseq_drops();
     run_plain("reseq_drops");
     foreach (RATE_LENGTHS[index]) begin
@@ -1974,6 +1977,10 @@
     run_reseq_due_pool(300);
     core_reset();
     run_reseq_due_takeover();
+    core_reset();
+    run_reseq_wait_chain(24, 50);
+    core_reset();
+    run_reseq_wait_chain(64, 100);
   endtask
 
   task automatic core_reset();
@@ -2257,6 +2264,60 @@
     if (fifo_drop != 32'h0 || late_drop != 32'h0 || lost != 32'h0)
       fail($sformatf("%s: FIFO_DROP %0d, LATE_DROP %0d, LOST %0d, expected 0", label, fifo_drop, late_drop, lost));
   endtask
+
+  // Flow 0 holds a chain on channel 1 that E+1 makes due. E+1 comes on channel 0 in the payload cycle
+  // after a one-frame codeword of profile 1, and 100 more frames follow it in order at one word a cycle,
+  // so the due chain must leave while they arrive.
+  task automatic run_reseq_wait_chain(input int length, input int due);
+    logic [15:0] first;
+    logic [31:0] fifo_drop, late_drop, lost;
+    int first_word;
+    string label;
+    first = 16'd20000;
+    label = $sformatf("chain of %0d on channel 1 due after a profile 1 codeword, %0d-byte frames", due, length);
+    apb_write(RESEQ_WAIT_ADDR, 32'd65535);
+    apb_write(FLOW_ADDR, {12'h800, FLOW0_SERVICE});
+
+    // E, then E+2 to E+due+1 on channel 1
+    directed_clear();
+    directed_frame(length, FLOW0_SERVICE, first, 0, 1'b1);
+    for (int k = 2; k <= due + 1; k++)
+      directed_frame(length, FLOW0_SERVICE, first + 16'(k), 0, 1'b1);
+    directed_codeword(1);
+
+    // E+due+3 alone in profile 1, 200 cycles later
+    first_word = pl_total + 1;
+    directed_frame(length, FLOW0_SERVICE, first + 16'(due + 3), 200, 1'b0, 2'd1);
+    directed_codeword(first_word);
+
+    // E+1, E+due+2, then E+due+4 to E+due+103
+    first_word = pl_total + 1;
+    directed_frame(length, FLOW0_SERVICE, first + 16'd1);
+    directed_frame(length, FLOW0_SERVICE, first + 16'(due + 2));
+    for (int k = due + 4; k <= due + 103; k++)
+      directed_frame(length, FLOW0_SERVICE, first + 16'(k));
+    directed_codeword(first_word);
+
+    for (int k = 0; k <= due + 103; k++) begin
+      bit channel;
+      channel = k == 0 || (k >= 2 && k <= due + 1);
+      directed_release(0, length, FLOW0_SERVICE, first + 16'(k), 0, channel, k == due + 3 ? 2'd1 : 2'd0);
+    end
+
+    collect_start();
+    directed_start();
+    directed_wait(desc_total, 4000);
+    traffic_on = 1'b0;
+    reseq_counters(fifo_drop, late_drop, lost);
+    desc_collect = 1'b0;
+    $display("%s: %0d of %0d released, FIFO_DROP %0d, LATE_DROP %0d, LOST %0d", label, desc_seen, desc_total,
+             fifo_drop, late_drop, lost);
+    if (desc_wrong != 0 || desc_seen != desc_total)
+      fail($sformatf("%s: %0d of %0d released, FIFO_DROP %0d, expected %0d to %0d in order with none skipped (%s)",
+                     label, desc_seen, desc_total, fifo_drop, first, first + 16'(due + 103), release_problem()));
+    if (fifo_drop != 32'h0 || late_drop != 32'h0 || lost != 32'h0)
+      fail($sformatf("%s: FIFO_DROP %0d, LATE_DROP %0d, LOST %0d, expected 0", label, fifo_drop, late_drop, lost));
+  endtask
 
   // BIST STATUS ACROSS A CORE RESET
   localparam real RESET_PULSE_NS = 20.0;
