--- a/tb/ocm_tb.sv
+++ b/tb/ocm_tb.sv
@@ -720,12 +720,28 @@
       check_descriptor(desc_data);
   end
 
+  // Directed cases can collect wrong releases instead of stopping at the first one, so that they print
+  // what was released before they fail.
+  bit desc_collect = 1'b0;
+  int desc_wrong;
+  string desc_first_wrong;
+  logic [63:0] desc_log [$];
+
+  task automatic descriptor_fail(input string reason);
+    if (!desc_collect)
+      fail(reason);
+    else if (desc_wrong++ == 0)
+      desc_first_wrong = reason;
+  endtask
+
   task automatic check_descriptor(input logic [63:0] data);
     int key;
     int number;
     logic [63:0] mask;
     key = desc_key(data);
     desc_seen++;
+    if (desc_collect)
+      desc_log.push_back(data);
 
     if (data[7]) begin
       int flow;
@@ -737,11 +753,11 @@
       if (flow_synced[flow]) begin
         step = seq_number - flow_last[flow];
         if (step == 0 || step >= 16'h8000)
-          fail($sformatf("flow %0d released %0d after %0d", flow, seq_number, flow_last[flow]));
+          descriptor_fail($sformatf("flow %0d released %0d after %0d", flow, seq_number, flow_last[flow]));
         skipped = int'(step) - 1;
         lost_seen += skipped;
         if (int'(data[3:0]) != (skipped > 15 ? 15 : skipped))
-          fail($sformatf("flow %0d seq_number %0d: skipped field %0d, expected %0d", flow, seq_number, data[3:0], skipped));
+          descriptor_fail($sformatf("flow %0d seq_number %0d: skipped field %0d, expected %0d", flow, seq_number, data[3:0], skipped));
       end
       if (timed_word.exists({flow, seq_number})) begin
         int key;
@@ -762,12 +778,14 @@
 
     if (!loose_desc) begin
       number = desc_head[key];
-      if (number == 0)
-        fail($sformatf("unexpected descriptor %h (queue %0d) at cycle %0d", data, key, cycle));
+      if (number == 0) begin
+        descriptor_fail($sformatf("unexpected descriptor %h (queue %0d) at cycle %0d", data, key, cycle));
+        return;
+      end
       desc_head[key] = desc_next[number];
       mask = desc_mem[number][69] ? ~64'h40 : ~64'h0;
       if ((data & mask) !== (desc_mem[number][63:0] & mask))
-        fail($sformatf("descriptor %h, expected %h (queue %0d) at cycle %0d", data, desc_mem[number][63:0], key, cycle));
+        descriptor_fail($sformatf("descriptor %h, expected %h (queue %0d) at cycle %0d", data, desc_mem[number][63:0], key, cycle));
     end else begin
       // loose: any unused arrival with the same frame fields
       bit found;
@@ -1842,6 +1860,7 @@
   // at the resequencer is exact: one word a cycle on channel 0, profile 0.
   localparam logic [19:0] FLOW0_SERVICE = 20'h3A5C1;
   localparam logic [19:0] FLOW1_SERVICE = 20'h0C7E2;
+  localparam logic [19:0] FLOW5_SERVICE = 20'h61B94;
   localparam int RATE_LENGTHS [3] = '{24, 32, 64};
 
   function automatic logic [63:0] frame_header(input int length, input logic [19:0] service,
@@ -1873,7 +1892,7 @@
   endtask
 
   task automatic directed_frame(input int length, input logic [19:0] service, input logic [15:0] seq_number,
-                                input int wait_cycles = 0);
+                                input int wait_cycles = 0, input bit channel = 1'b0);
     for (int word = 0; word < length / 8; word++) begin
       pl_total++;
       pl_mem[pl_total] = '0;
@@ -1884,15 +1903,22 @@
         pl_mem[pl_total][63:0] = {seq_number, 16'(word), 32'h0};
       end
       pl_mem[pl_total][89] = pl_total == 1;
+      pl_mem[pl_total][88] = channel;
     end
   endtask
 
+  // the words from first_word to the last one written form one codeword
+  task automatic directed_codeword(input int first_word);
+    pl_mem[first_word][89] = 1'b1;
+    pl_mem[pl_total][90] = 1'b1;
+  endtask
+
   task automatic directed_release(input int flow, input int length, input logic [19:0] service,
-                                  input logic [15:0] seq_number, input int skipped);
+                                  input logic [15:0] seq_number, input int skipped, input bit channel = 1'b0);
     desc_total++;
     desc_mem[desc_total] = '0;
     desc_mem[desc_total][68:64] = 5'(flow);
-    desc_mem[desc_total][63:0] = {16'(length), seq_number, service, 4'(flow), 1'b1, 1'b0, 2'b00,
+    desc_mem[desc_total][63:0] = {16'(length), seq_number, service, 4'(flow), 1'b1, channel, 2'b00,
                                   4'(skipped > 15 ? 15 : skipped)};
   endtask
 
@@ -1923,7 +1949,7 @@
     apb_read(LOST_ADDR, lost);
   endtask
 
-  // The drop scenario, then the input rate cases, each from a core reset
+  // The drop scenario, then the input rate, due entry and pool cases, each from a core reset
   task automatic run_reseq_drops();
     run_plain("reseq_drops");
     foreach (RATE_LENGTHS[index]) begin
@@ -1936,6 +1962,18 @@
     run_reseq_pool(24);
     core_reset();
     run_reseq_pool(32);
+    core_reset();
+    run_reseq_next(24, 0);
+    core_reset();
+    run_reseq_next(24, 1);
+    core_reset();
+    run_reseq_next(32, 0);
+    core_reset();
+    run_reseq_due_pool(257);
+    core_reset();
+    run_reseq_due_pool(300);
+    core_reset();
+    run_reseq_due_takeover();
   endtask
 
   task automatic core_reset();
@@ -2057,6 +2095,169 @@
       fail($sformatf("skipped fields add up to %0d, expected 100", lost_seen));
   endtask
 
+  // RELEASES COLLECTED BY THE MONITOR
+  // The reseq_drops scenario leaves loose matching on, so these cases turn it off to have the order and
+  // the skipped fields checked.
+  task automatic collect_start();
+    loose_desc = 1'b0;
+    desc_collect = 1'b1;
+    desc_wrong = 0;
+    desc_first_wrong = "";
+    desc_log.delete();
+  endtask
+
+  // sequence numbers that a flow released, each with its skipped field when that is not 0
+  function automatic string released_numbers(input int flow);
+    string text;
+    text = "";
+    foreach (desc_log[index]) begin
+      if (desc_log[index][7] && int'(desc_log[index][11:8]) == flow) begin
+        text = {text, text == "" ? "" : " ", $sformatf("%0d", desc_log[index][47:32])};
+        if (desc_log[index][3:0] != 4'd0)
+          text = {text, $sformatf(" (%0d skipped)", desc_log[index][3:0])};
+      end
+    end
+    return text == "" ? "nothing" : text;
+  endfunction
+
+  function automatic string release_problem();
+    if (desc_wrong != 0)
+      return desc_first_wrong;
+    return $sformatf("%0d of %0d released", desc_seen, desc_total);
+  endfunction
+
+  // E+3 arrives on channel 0 a few cycles after E+1 on channel 1, while channel 0 still holds E+2, now due,
+  // and E+4. E+3 is neither behind E nor a copy, so it must be released in order.
+  task automatic run_reseq_next(input int length, input int idle);
+    logic [15:0] first;
+    logic [31:0] fifo_drop, late_drop, lost;
+    int first_word;
+    string label;
+    first = 16'd5000;
+    label = $sformatf("next number %0d cycles after the other channel's, %0d-byte frames", length / 8 + idle,
+                      length);
+    apb_write(RESEQ_WAIT_ADDR, 32'd4);
+    apb_write(FLOW_ADDR, {12'h800, FLOW0_SERVICE});
+
+    // E, E+2 and E+4 on channel 0, E+1 on channel 1 100 cycles later, then E+3 on channel 0
+    directed_clear();
+    for (int k = 0; k <= 4; k += 2)
+      directed_frame(length, FLOW0_SERVICE, first + 16'(k));
+    directed_codeword(1);
+    first_word = pl_total + 1;
+    directed_frame(length, FLOW0_SERVICE, first + 16'd1, 100, 1'b1);
+    directed_codeword(first_word);
+    first_word = pl_total + 1;
+    directed_frame(length, FLOW0_SERVICE, first + 16'd3, idle);
+    directed_codeword(first_word);
+    for (int k = 0; k <= 4; k++)
+      directed_release(0, length, FLOW0_SERVICE, first + 16'(k), 0, k == 1);
+
+    // the settle time covers E+4's gap timer, so that a lost E+3 shows up as a skip
+    collect_start();
+    directed_start();
+    directed_wait(desc_total, 2000);
+    traffic_on = 1'b0;
+    reseq_counters(fifo_drop, late_drop, lost);
+    desc_collect = 1'b0;
+    $display("%s: released %s, FIFO_DROP %0d, LATE_DROP %0d, LOST %0d", label, released_numbers(0), fifo_drop,
+             late_drop, lost);
+    if (desc_wrong != 0 || desc_seen != desc_total)
+      fail($sformatf("%s: released %s, expected %0d to %0d in order with none skipped (%s)", label,
+                     released_numbers(0), first, first + 16'd4, release_problem()));
+    if (fifo_drop != 32'h0 || late_drop != 32'h0 || lost != 32'h0)
+      fail($sformatf("%s: FIFO_DROP %0d, LATE_DROP %0d, LOST %0d, expected 0", label, fifo_drop, late_drop, lost));
+  endtask
+
+  // Ten held entries of flow 0 become due while its frames keep coming in order and fill the pool. Flow 1's
+  // gap must still be held, because a due entry can be released to make room.
+  task automatic run_reseq_due_pool(input int in_order);
+    logic [15:0] first;
+    logic [15:0] other_first;
+    logic [31:0] fifo_drop, late_drop, lost;
+    string label;
+    first = 16'd12000;
+    other_first = 16'd300;
+    label = $sformatf("ten due entries and %0d in order behind them", in_order);
+    apb_write(RESEQ_WAIT_ADDR, 32'd65535);
+    apb_write(FLOW_ADDR, {12'h800, FLOW0_SERVICE});
+    apb_write(FLOW_ADDR + 16'd4, {12'h800, FLOW1_SERVICE});
+
+    // A:E, B:E, A:E+2 to E+11, A:E+1, the in-order run of A, B:E+2, two more of A, then B:E+1
+    directed_clear();
+    directed_frame(24, FLOW0_SERVICE, first);
+    directed_frame(24, FLOW1_SERVICE, other_first);
+    for (int k = 2; k <= 11; k++)
+      directed_frame(24, FLOW0_SERVICE, first + 16'(k));
+    directed_frame(24, FLOW0_SERVICE, first + 16'd1);
+    for (int k = 12; k < 12 + in_order; k++)
+      directed_frame(24, FLOW0_SERVICE, first + 16'(k));
+    directed_frame(24, FLOW1_SERVICE, other_first + 16'd2);
+    for (int k = 12 + in_order; k < 14 + in_order; k++)
+      directed_frame(24, FLOW0_SERVICE, first + 16'(k));
+    directed_frame(24, FLOW1_SERVICE, other_first + 16'd1);
+    for (int k = 0; k < 14 + in_order; k++)
+      directed_release(0, 24, FLOW0_SERVICE, first + 16'(k), 0);
+    for (int k = 0; k < 3; k++)
+      directed_release(1, 24, FLOW1_SERVICE, other_first + 16'(k), 0);
+
+    collect_start();
+    directed_start();
+    directed_wait(desc_total, 3000);
+    traffic_on = 1'b0;
+    reseq_counters(fifo_drop, late_drop, lost);
+    desc_collect = 1'b0;
+    $display("%s: %0d of %0d released, flow 1 released %s, FIFO_DROP %0d, LATE_DROP %0d, LOST %0d", label,
+             desc_seen, desc_total, released_numbers(1), fifo_drop, late_drop, lost);
+    if (desc_wrong != 0 || desc_seen != desc_total)
+      fail($sformatf("%s: %0d of %0d released, flow 1 released %s, expected every frame in order with none skipped (%s)",
+                     label, desc_seen, desc_total, released_numbers(1), release_problem()));
+    if (fifo_drop != 32'h0 || late_drop != 32'h0 || lost != 32'h0)
+      fail($sformatf("%s: FIFO_DROP %0d, LATE_DROP %0d, LOST %0d, expected 0", label, fifo_drop, late_drop, lost));
+  endtask
+
+  // Flow 5 holds E+2 alone on its channel 0 list (list 10) when E+1 arrives on channel 1, and E+3 follows on
+  // channel 0 in the next payload cycle. E+3 takes the entry in the same step that releases E+2, so the
+  // head word of that list must not load before the release has left with E+2's fields.
+  task automatic run_reseq_due_takeover();
+    logic [15:0] first;
+    logic [31:0] fifo_drop, late_drop, lost;
+    int first_word;
+    string label;
+    first = 16'd7000;
+    label = "flow 5 due entry taken by the next number";
+    apb_write(RESEQ_WAIT_ADDR, 32'd4);
+    apb_write(FLOW_ADDR + 16'd20, {12'h800, FLOW5_SERVICE});
+
+    // E and E+2 on channel 0, E+1 on channel 1 100 cycles later, then E+3 on channel 0
+    directed_clear();
+    directed_frame(24, FLOW5_SERVICE, first);
+    directed_frame(24, FLOW5_SERVICE, first + 16'd2);
+    directed_codeword(1);
+    first_word = pl_total + 1;
+    directed_frame(24, FLOW5_SERVICE, first + 16'd1, 100, 1'b1);
+    directed_codeword(first_word);
+    first_word = pl_total + 1;
+    directed_frame(24, FLOW5_SERVICE, first + 16'd3);
+    directed_codeword(first_word);
+    for (int k = 0; k <= 3; k++)
+      directed_release(5, 24, FLOW5_SERVICE, first + 16'(k), 0, k == 1);
+
+    collect_start();
+    directed_start();
+    directed_wait(desc_total, 200);
+    traffic_on = 1'b0;
+    reseq_counters(fifo_drop, late_drop, lost);
+    desc_collect = 1'b0;
+    $display("%s: released %s, FIFO_DROP %0d, LATE_DROP %0d, LOST %0d", label, released_numbers(5), fifo_drop,
+             late_drop, lost);
+    if (desc_wrong != 0 || desc_seen != desc_total)
+      fail($sformatf("%s: released %s, expected %0d to %0d in order with none skipped (%s)", label,
+                     released_numbers(5), first, first + 16'd3, release_problem()));
+    if (fifo_drop != 32'h0 || late_drop != 32'h0 || lost != 32'h0)
+      fail($sformatf("%s: FIFO_DROP %0d, LATE_DROP %0d, LOST %0d, expected 0", label, fifo_drop, late_drop, lost));
+  endtask
+
   // BIST STATUS ACROSS A CORE RESET
   localparam real RESET_PULSE_NS = 20.0;
   // capture offsets after rst_n falls, in ns at a tck of 20 ns and scaled with the period: the two
