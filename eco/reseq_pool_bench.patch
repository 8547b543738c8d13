--- a/tb/ocm_tb.sv
+++ b/tb/ocm_tb.sv
@@ -726,6 +726,7 @@
   int desc_wrong;
   string desc_first_wrong;
   logic [63:0] desc_log [$];
+  longint unsigned desc_log_cycle [$];
 
   task automatic descriptor_fail(input string reason);
     if (!desc_collect)
@@ -740,8 +741,10 @@
     logic [63:0] mask;
     key = desc_key(data);
     desc_seen++;
-    if (desc_collect)
+    if (desc_collect) begin
       desc_log.push_back(data);
+      desc_log_cycle.push_back(cycle);
+    end
 
     if (data[7]) begin
       int flow;
@@ -1952,7 +1955,7 @@
     apb_read(LOST_ADDR, lost);
   endtask
 
-  // The drop scenario, then the input rate, due entry, pool and waiting chain cases, each from a core reset
+  // The drop scenario, then the input rate, due entry, pool, waiting chain and gap timer cases, each from a core reset
   task automatic run_reseq_drops();
     run_plain("reseq_drops");
     foreach (RATE_LENGTHS[index]) begin
@@ -1981,6 +1984,20 @@
     run_reseq_wait_chain(24, 50);
     core_reset();
     run_reseq_wait_chain(64, 100);
+    core_reset();
+    run_reseq_full_wait(59);
+    core_reset();
+    run_reseq_full_wait(40);
+    core_reset();
+    run_reseq_gap_burst(24);
+    core_reset();
+    run_reseq_gap_burst(32);
+    core_reset();
+    run_reseq_gap_release(20);
+    core_reset();
+    run_reseq_gap_release(40);
+    core_reset();
+    run_reseq_gap_release(3);
   endtask
 
   task automatic core_reset();
@@ -2111,6 +2128,7 @@
     desc_wrong = 0;
     desc_first_wrong = "";
     desc_log.delete();
+    desc_log_cycle.delete();
   endtask
 
   // sequence numbers that a flow released, each with its skipped field when that is not 0
@@ -2127,6 +2145,14 @@
     return text == "" ? "nothing" : text;
   endfunction
 
+  // place of a flow's number among the collected releases, or -1
+  function automatic int release_position(input int flow, input logic [15:0] seq_number);
+    foreach (desc_log[index])
+      if (desc_log[index][7] && int'(desc_log[index][11:8]) == flow && desc_log[index][47:32] == seq_number)
+        return index;
+    return -1;
+  endfunction
+
   function automatic string release_problem();
     if (desc_wrong != 0)
       return desc_first_wrong;
@@ -2319,6 +2345,234 @@
       fail($sformatf("%s: FIFO_DROP %0d, LATE_DROP %0d, LOST %0d, expected 0", label, fifo_drop, late_drop, lost));
   endtask
 
+  // Flow 1's gap and flow 0's chain on channel 1 fill the pool, with E+due+3 in the last entry, before E+1
+  // makes the chain due. E+due+2 then waits with no entry free, and the frames behind it must not be lost
+  // while the due entries leave.
+  task automatic run_reseq_full_wait(input int due);
+    logic [15:0] first;
+    logic [15:0] other_first;
+    logic [31:0] fifo_drop, late_drop, lost;
+    int gap_held;
+    int first_word;
+    string label;
+    first = 16'd30000;
+    other_first = 16'd900;
+    gap_held = 255 - due;
+    label = $sformatf("chain of %0d due on a full pool, flow 1 holding %0d, 24-byte frames", due, gap_held);
+    apb_write(RESEQ_WAIT_ADDR, 32'd65535);
+    apb_write(FLOW_ADDR, {12'h800, FLOW0_SERVICE});
+    apb_write(FLOW_ADDR + 16'd4, {12'h800, FLOW1_SERVICE});
+
+    // flow 1's B and B+2 on, then E and E+2 to E+due+1, all on channel 1
+    directed_clear();
+    directed_frame(64, FLOW1_SERVICE, other_first, 0, 1'b1);
+    for (int k = 2; k <= gap_held + 1; k++)
+      directed_frame(64, FLOW1_SERVICE, other_first + 16'(k), 0, 1'b1);
+    directed_frame(64, FLOW0_SERVICE, first, 0, 1'b1);
+    for (int k = 2; k <= due + 1; k++)
+      directed_frame(64, FLOW0_SERVICE, first + 16'(k), 0, 1'b1);
+    directed_codeword(1);
+
+    // E+due+3 alone in profile 1 takes the last entry
+    first_word = pl_total + 1;
+    directed_frame(64, FLOW0_SERVICE, first + 16'(due + 3), 200, 1'b0, 2'd1);
+    directed_codeword(first_word);
+
+    // E+1, E+due+2, then E+due+4 to E+due+103
+    first_word = pl_total + 1;
+    directed_frame(24, FLOW0_SERVICE, first + 16'd1);
+    directed_frame(24, FLOW0_SERVICE, first + 16'(due + 2));
+    for (int k = due + 4; k <= due + 103; k++)
+      directed_frame(24, FLOW0_SERVICE, first + 16'(k));
+    directed_codeword(first_word);
+
+    directed_release(1, 64, FLOW1_SERVICE, other_first, 0, 1'b1);
+    for (int k = 0; k <= due + 103; k++) begin
+      bit channel;
+      channel = k == 0 || (k >= 2 && k <= due + 1);
+      directed_release(0, channel || k == due + 3 ? 64 : 24, FLOW0_SERVICE, first + 16'(k), 0, channel,
+                       k == due + 3 ? 2'd1 : 2'd0);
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
+
+  // GAP TIMER
+  // The bench sees a hold only as the frame's last payload word, so a skip timed from there also takes
+  // the path of a frame released at once, added at both ends of the window. That path is 11 cycles, as A's
+  // synchronizing frame shows: 5 from the last word to the descriptor, 4 from the FIFO to execute and 2
+  // from execute to desc_valid.
+  localparam int GAP_WAIT = 1;
+  localparam int GAP_EARLIEST = GAP_WAIT * 256;
+  localparam int GAP_LATEST = (GAP_WAIT + 1) * 256 + 32;
+  localparam int RELEASE_PATH = 11;
+
+  // A misses A+1 while its own frames come back to back. Its timer must skip the gap from A+2's hold,
+  // before those frames fill the pool, so that B still holds B+2 until B+1 comes on channel 1.
+  task automatic run_reseq_gap_burst(input int length);
+    logic [15:0] first;
+    logic [15:0] other_first;
+    logic [31:0] fifo_drop, late_drop, lost;
+    int first_word;
+    int hold_word;
+    int skip;
+    int earliest;
+    int latest;
+    longint elapsed;
+    string label;
+    first = 16'd40000;
+    other_first = 16'd1500;
+    earliest = GAP_EARLIEST + RELEASE_PATH;
+    latest = GAP_LATEST + RELEASE_PATH;
+    label = $sformatf("gap of flow 0 in a burst of %0d-byte frames", length);
+    apb_write(RESEQ_WAIT_ADDR, 32'(GAP_WAIT));
+    apb_write(FLOW_ADDR, {12'h800, FLOW0_SERVICE});
+    apb_write(FLOW_ADDR + 16'd4, {12'h800, FLOW1_SERVICE});
+
+    // A and B synchronize
+    directed_clear();
+    directed_frame(length, FLOW0_SERVICE, first);
+    directed_frame(length, FLOW1_SERVICE, other_first);
+    directed_codeword(1);
+
+    // A+2 to A+257, B+2, A+258 to A+277
+    first_word = pl_total + 1;
+    directed_frame(length, FLOW0_SERVICE, first + 16'd2, 100);
+    hold_word = pl_total;
+    for (int k = 3; k <= 257; k++)
+      directed_frame(length, FLOW0_SERVICE, first + 16'(k));
+    directed_frame(length, FLOW1_SERVICE, other_first + 16'd2);
+    for (int k = 258; k <= 277; k++)
+      directed_frame(length, FLOW0_SERVICE, first + 16'(k));
+    directed_codeword(first_word);
+
+    // B+1 on channel 1 right after
+    first_word = pl_total + 1;
+    directed_frame(length, FLOW1_SERVICE, other_first + 16'd1, 0, 1'b1);
+    directed_codeword(first_word);
+
+    for (int k = 0; k <= 277; k++)
+      if (k != 1)
+        directed_release(0, length, FLOW0_SERVICE, first + 16'(k), k == 2);
+    for (int k = 0; k <= 2; k++)
+      directed_release(1, length, FLOW1_SERVICE, other_first + 16'(k), 0, k == 1);
+
+    collect_start();
+    directed_start();
+    directed_wait(desc_total, 3000);
+    traffic_on = 1'b0;
+    reseq_counters(fifo_drop, late_drop, lost);
+    desc_collect = 1'b0;
+    skip = release_position(0, first + 16'd2);
+    elapsed = skip < 0 ? -1 : longint'(desc_log_cycle[skip] - word_cycle[hold_word]);
+    $display("%s: %0d released %0d cycles after its last payload word (window %0d to %0d), flow 1 released %s, %0d of %0d released, FIFO_DROP %0d, LATE_DROP %0d, LOST %0d",
+             label, first + 16'd2, elapsed, earliest, latest, released_numbers(1), desc_seen, desc_total, fifo_drop,
+             late_drop, lost);
+    if (skip < 0)
+      fail($sformatf("%s: %0d never released, expected it %0d to %0d cycles after its last payload word", label,
+                     first + 16'd2, earliest, latest));
+    if (elapsed < earliest || elapsed > latest)
+      fail($sformatf("%s: %0d released %0d cycles after its last payload word, expected %0d to %0d", label,
+                     first + 16'd2, elapsed, earliest, latest));
+    if (desc_wrong != 0 || desc_seen != desc_total)
+      fail($sformatf("%s: %0d of %0d released, flow 1 released %s, expected %0d to %0d with one skipped and %0d to %0d (%s)",
+                     label, desc_seen, desc_total, released_numbers(1), first, first + 16'd277, other_first,
+                     other_first + 16'd2, release_problem()));
+    if (fifo_drop != 32'h0 || late_drop != 32'h0 || lost != 32'd1)
+      fail($sformatf("%s: FIFO_DROP %0d, LATE_DROP %0d, LOST %0d, expected 0, 0, 1", label, fifo_drop, late_drop,
+                     lost));
+  endtask
+
+  // Flow 0's due chain and its waiting E+due+2 leave first, then E+due+4 is missing while 190 frames come
+  // back to back. The timer starts again at the last release before the gap, which is E+due+3's.
+  // Both ends are taken at the port, where every release has the same path, so the window needs no allowance.
+  task automatic run_reseq_gap_release(input int due);
+    logic [15:0] first;
+    logic [31:0] fifo_drop, late_drop, lost;
+    int first_word;
+    int skip;
+    int previous;
+    longint elapsed;
+    string label;
+    first = 16'd50000;
+    label = $sformatf("gap after a chain of %0d due and a waiting arrival, 24-byte frames", due);
+    apb_write(RESEQ_WAIT_ADDR, 32'd65535);
+    apb_write(FLOW_ADDR, {12'h800, FLOW0_SERVICE});
+
+    // E, then E+2 to E+due+1 on channel 1
+    directed_clear();
+    directed_frame(64, FLOW0_SERVICE, first, 0, 1'b1);
+    for (int k = 2; k <= due + 1; k++)
+      directed_frame(64, FLOW0_SERVICE, first + 16'(k), 0, 1'b1);
+    directed_codeword(1);
+
+    // E+due+3 alone in profile 1
+    first_word = pl_total + 1;
+    directed_frame(64, FLOW0_SERVICE, first + 16'(due + 3), 200, 1'b0, 2'd1);
+    directed_codeword(first_word);
+
+    for (int k = 0; k <= due + 194; k++) begin
+      bit channel;
+      channel = k == 0 || (k >= 2 && k <= due + 1);
+      if (k != due + 4)
+        directed_release(0, channel || k == due + 3 ? 64 : 24, FLOW0_SERVICE, first + 16'(k), k == due + 5, channel,
+                         k == due + 3 ? 2'd1 : 2'd0);
+    end
+
+    // RESEQ_WAIT drops to 1 only once the chain is held, so that the chain's running timer keeps the long
+    // wait and the next restart takes the short one.
+    collect_start();
+    directed_start();
+    directed_wait(1, 1000);
+    apb_write(RESEQ_WAIT_ADDR, 32'(GAP_WAIT));
+
+    // E+1, E+due+2, then E+due+5 to E+due+194
+    first_word = pl_total + 1;
+    directed_frame(24, FLOW0_SERVICE, first + 16'd1);
+    directed_frame(24, FLOW0_SERVICE, first + 16'(due + 2));
+    for (int k = due + 5; k <= due + 194; k++)
+      directed_frame(24, FLOW0_SERVICE, first + 16'(k));
+    directed_codeword(first_word);
+    directed_wait(desc_total, 3000);
+    traffic_on = 1'b0;
+    reseq_counters(fifo_drop, late_drop, lost);
+    desc_collect = 1'b0;
+
+    skip = release_position(0, first + 16'(due + 5));
+    previous = -1;
+    for (int index = skip - 1; index >= 0 && previous < 0; index--)
+      if (desc_log[index][7] && desc_log[index][11:8] == 4'd0)
+        previous = index;
+    elapsed = previous < 0 ? -1 : longint'(desc_log_cycle[skip] - desc_log_cycle[previous]);
+    $display("%s: %0d released %0d cycles after %0d (window %0d to %0d), %0d of %0d released, FIFO_DROP %0d, LATE_DROP %0d, LOST %0d",
+             label, first + 16'(due + 5), elapsed, previous < 0 ? 0 : desc_log[previous][47:32], GAP_EARLIEST,
+             GAP_LATEST, desc_seen, desc_total, fifo_drop, late_drop, lost);
+    if (previous < 0)
+      fail($sformatf("%s: %0d never released after another of its flow, expected it %0d to %0d cycles after the last",
+                     label, first + 16'(due + 5), GAP_EARLIEST, GAP_LATEST));
+    if (elapsed < GAP_EARLIEST || elapsed > GAP_LATEST)
+      fail($sformatf("%s: %0d released %0d cycles after the flow's last release, expected %0d to %0d", label,
+                     first + 16'(due + 5), elapsed, GAP_EARLIEST, GAP_LATEST));
+    if (desc_wrong != 0 || desc_seen != desc_total)
+      fail($sformatf("%s: %0d of %0d released, expected %0d to %0d with one skipped (%s)", label, desc_seen,
+                     desc_total, first, first + 16'(due + 194), release_problem()));
+    if (fifo_drop != 32'h0 || late_drop != 32'h0 || lost != 32'd1)
+      fail($sformatf("%s: FIFO_DROP %0d, LATE_DROP %0d, LOST %0d, expected 0, 0, 1", label, fifo_drop, late_drop,
+                     lost));
+  endtask
+
   // BIST STATUS ACROSS A CORE RESET
   localparam real RESET_PULSE_NS = 20.0;
   // capture offsets after rst_n falls, in ns at a tck of 20 ns and scaled with the period: the two
