--- a/rtl/ocm_reseq.sv
+++ b/rtl/ocm_reseq.sv
@@ -42,6 +42,8 @@
   localparam int ENTRIES = 256;
   localparam int FIFO_DEPTH = 16;
   localparam int OUT_DEPTH = 4;
+  localparam int SPILL_LEVEL = 12;      // FIFO count at which the head moves to the spill list
+  localparam int SPILL_RESERVE = 16;    // pool entries that the spill list leaves for held entries
 
   // Bits of the one-hot operation code
   localparam int DUE = 0;
@@ -55,7 +57,9 @@
   localparam int SKIP_ARRIVAL = 8;
   localparam int SKIP_HELD = 9;
   localparam int DUE_STORE = 10;
-  localparam int OPERATIONS = 11;
+  localparam int SPILL = 11;
+  localparam int LOAD = 12;
+  localparam int OPERATIONS = 13;
 
   // Held descriptor, as kept in the FIFO, the head registers and the RAM
   typedef struct packed {
@@ -124,6 +128,37 @@
   assign head_word = fifo_slot[0][54:1];
   assign head_channel = fifo_slot[0][0];
 
+  // SPILL LIST
+  // When arrivals back up, the FIFO head moves to a list in the pool. The arrival register takes the spill
+  // list's head before the FIFO head, so arrivals are still judged in the order they came.
+  logic        spill_nonempty;
+  logic        spill_known;
+  logic [7:0]  spill_head;
+  logic [7:0]  spill_tail;
+  word_t       spill_word;
+  logic        spill_channel;
+  logic        spill_pick;
+  logic        load_pick;
+  logic        reload;                  // an arrival taken without a list operation loads the next one
+  logic        spill_refill;
+  logic        spill_ready;             // head known, or arriving from the RAM
+  word_t       spill_view;
+  logic        spill_view_channel;
+  // verilator lint_off UNUSEDSIGNAL
+  logic [63:0] ram_rdata;               // bits 63:55 are never written, bit 54 is a spilled arrival's channel
+  // verilator lint_on UNUSEDSIGNAL
+  logic        spill_busy;              // a spill in execute
+  logic        spill_emptied;           // a load in execute takes the last entry
+  word_t       source_word;
+  logic        source_channel;
+
+  // The head refilled after a load is taken straight from the RAM, so that loads can follow every other cycle.
+  assign spill_ready = spill_nonempty & (spill_known | spill_refill);
+  assign spill_view = spill_refill ? ram_rdata[53:0] : spill_word;
+  assign spill_view_channel = spill_refill ? ram_rdata[54] : spill_channel;
+  assign source_word = spill_nonempty ? spill_view : head_word;
+  assign source_channel = spill_nonempty ? spill_view_channel : head_channel;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       fifo_count <= 5'd0;
@@ -140,7 +175,7 @@
 
   always_comb begin
     for (int flow = 0; flow < FLOWS; flow++) begin
-      match[flow] = cfg_flow_enable[flow] & (cfg_flow_sid[20*flow +: 20] == head_word.sid);
+      match[flow] = cfg_flow_enable[flow] & (cfg_flow_sid[20*flow +: 20] == source_word.sid);
     end
   end
 
@@ -157,10 +192,13 @@
   logic       arrival_sequenced;
   logic [3:0] arrival_flow;
   logic [FLOWS-1:0] arrival_hot;          // arrival_flow, one-hot
-  logic [FLOWS-1:0] head_hot;             // flow of the FIFO head a cycle ago
-
-  assign arrival_load = ~arrival_valid & (fifo_count != 5'd0);
-  assign fifo_pop = arrival_load;
+  logic [FLOWS-1:0] head_hot;             // flow of the next arrival a cycle ago
+  logic       arrival_stalled;            // ready and not taken a cycle ago
+  logic       fifo_load;
+
+  assign fifo_load = ~arrival_valid & (fifo_count != 5'd0) & ~spill_nonempty & ~spill_busy;
+  assign arrival_load = fifo_load | load_pick | reload;
+  assign fifo_pop = fifo_load | spill_pick;
 
   clock_gate u_arrival_gate (
     .clk     (clk),
@@ -170,8 +208,8 @@
   );
 
   always_ff @(posedge arrival_clock) begin
-    arrival_word <= head_word;
-    arrival_channel <= head_channel;
+    arrival_word <= source_word;
+    arrival_channel <= source_channel;
     arrival_sequenced <= |match;
     arrival_flow <= encode(match_lowest);
     arrival_hot <= match_lowest;
@@ -185,9 +223,11 @@
     if (rst) begin
       arrival_valid <= 1'b0;
       arrival_ready <= 1'b0;
+      arrival_stalled <= 1'b0;
     end else begin
       arrival_valid <= arrival_load | (arrival_valid & ~arrival_consume);
       arrival_ready <= arrival_valid & ~arrival_consume;
+      arrival_stalled <= arrival_ready & ~arrival_consume;
     end
   end
 
@@ -217,7 +257,6 @@
   logic [LISTS-1:0] known_view;
   logic [15:0]      seq_view [LISTS];
   // verilator lint_off UNUSEDSIGNAL
-  logic [63:0]      ram_rdata;            // bits 63:54 are never written
   word_t            refill_word;
   // verilator lint_on UNUSEDSIGNAL
 
@@ -351,10 +390,10 @@
   assign execute_releases = execute_valid & (execute_op[DUE] | execute_op[EXPIRE] | execute_op[SKIP_HELD] | execute_op[UNSEQUENCED]
                                              | execute_op[SYNC] | execute_op[IN_ORDER] | execute_op[SKIP_ARRIVAL]
                                              | execute_op[DUE_STORE]);
-  assign execute_frees = execute_valid & (execute_op[DUE] | execute_op[BEHIND] | execute_op[EXPIRE]
+  assign execute_frees = execute_valid & (execute_op[DUE] | execute_op[BEHIND] | execute_op[EXPIRE] | execute_op[LOAD]
                                           | (execute_op[SKIP_HELD] & execute_keep));
   assign out_space = (out_count + 3'(execute_releases) + 3'(release_valid)) < 3'(OUT_DEPTH);
-  assign pool_space = (free_count > 9'd1) | ((free_count == 9'd1) & ~(execute_valid & execute_op[STORE])) | execute_frees;
+  assign pool_space = (free_count > 9'd1) | ((free_count == 9'd1) & ~(execute_valid & (execute_op[STORE] | execute_op[SPILL]))) | execute_frees;
 
   // Drain: a stale copy first, then a due head, then the gap timer
   // A drain would lock its flow when the arrival being loaded, or loaded a cycle ago, needs it. The
@@ -434,12 +473,28 @@
   // looked at again, to fall behind.
   assign pick_keep = arrival_op[SKIP_HELD] & arrival_tie;
   assign pick_hold = execute_valid & (execute_op[SKIP_HELD] | execute_op[DUE_STORE]) & ~execute_keep & execute_append;
-  assign arrival_pick = ~pick_hold & arrival_open & (~arrival_releases | out_space);
+  assign arrival_pick = ~pick_hold & ~spill_pick & arrival_open & (~arrival_releases | out_space);
   assign pop_channel = arrival_op[DUE_STORE] ? arrival_due_channel : flag_low[arrival_flow];
-  assign unsequenced_pick = ~pick_hold & arrival_valid & ~arrival_sequenced & out_space;
-  assign drain_pick = ~pick_hold & ~arrival_pick & ~unsequenced_pick & drain_any;
+  assign unsequenced_pick = ~pick_hold & ~spill_pick & arrival_valid & ~arrival_sequenced & out_space;
+  assign drain_pick = ~pick_hold & ~arrival_pick & ~unsequenced_pick & ~load_pick & ~spill_pick & drain_any;
   assign arrival_consume = unsequenced_pick | (arrival_pick & ~pick_keep);
-  assign pick_valid = drain_pick | arrival_pick | unsequenced_pick;
+  assign pick_valid = drain_pick | arrival_pick | unsequenced_pick | load_pick | spill_pick;
+
+  // Spill and load
+  // A spill moves the FIFO head to the spill list when the FIFO holds SPILL_LEVEL or more while the arrival
+  // register loads or its arrival waits, and at any time when the FIFO is one short of full. It never follows
+  // a spill in execute, whose new tail it would not see. It leaves SPILL_RESERVE entries for held descriptors
+  // and stops while the output queue is full, so that a low desc_ready fills the FIFO as before.
+  // A load pops the spill list's head into the empty arrival register. An arrival taken without a list
+  // operation loads the next head in the same pick, so that the spill list drains faster than frames come.
+  assign spill_busy = execute_valid & execute_op[SPILL];
+  assign spill_emptied = execute_valid & execute_op[LOAD] & single;
+  assign load_pick = ~pick_hold & ~spill_pick & ~arrival_valid & spill_ready;
+  assign reload = arrival_consume & spill_ready & ~(execute_valid & execute_op[LOAD])
+                & (unsequenced_pick | ~(arrival_op[STORE] | arrival_op[SKIP_HELD] | arrival_op[DUE_STORE]));
+  assign spill_pick = ~pick_hold & ~spill_busy & (free_count > 9'(SPILL_RESERVE)) & out_space
+                    & (((fifo_count >= 5'(SPILL_LEVEL)) & arrival_valid & arrival_sequenced & (~arrival_ready | arrival_stalled))
+                       | ((fifo_count >= 5'(FIFO_DEPTH - 1)) & (arrival_valid | spill_nonempty)));
 
   always_comb begin
     logic [2:0] op;
@@ -456,7 +511,16 @@
     end
 
     pick_append = arrival_append;
-    if (drain_pick) begin
+    if (load_pick | spill_pick) begin
+      pick_op = '0;
+      pick_op[LOAD] = load_pick;
+      pick_op[SPILL] = spill_pick;
+      pick_flow = 4'd0;
+      pick_channel = 1'b0;
+      pick_entry = spill_head;
+      pick_same = 1'b0;
+      pick_append = spill_nonempty & ~spill_emptied;
+    end else if (drain_pick) begin
       pick_op = '0;
       pick_op[DUE] = op[0];
       pick_op[BEHIND] = op[1];
@@ -482,6 +546,10 @@
         pick_append = 1'b0;
       end
     end
+    if (reload) begin
+      pick_op[LOAD] = 1'b1;
+      pick_entry = spill_head;
+    end
   end
 
   // EXECUTE REGISTERS
@@ -506,8 +574,8 @@
     execute_flow <= pick_flow;
     execute_channel <= pick_channel;
     execute_entry <= pick_entry;
-    execute_store_channel <= arrival_channel;
-    execute_tail <= arrival_tail;
+    execute_store_channel <= spill_pick ? head_channel : arrival_channel;
+    execute_tail <= spill_pick ? spill_tail : arrival_tail;
     execute_append <= pick_append;
     execute_keep <= pick_keep;
     execute_same <= pick_same;
@@ -515,13 +583,13 @@
 
   clock_gate u_execute_gate (
     .clk     (clk),
-    .enable  (arrival_consume),
+    .enable  (arrival_consume | spill_pick),
     .scan_en (scan_en),
     .gclk    (execute_clock)
   );
 
   always_ff @(posedge execute_clock) begin
-    execute_word <= arrival_word;
+    execute_word <= spill_pick ? head_word : arrival_word;
   end
 
   // EXECUTE
@@ -529,6 +597,8 @@
   logic [4:0]  store_list;
   logic        pop;
   logic        store;
+  logic        list_pop;                // pop of a flow's list
+  logic        list_store;              // store to a flow's list
   logic        reuse;                   // a pop whose entry takes the arrival
   logic        push;
   logic        take;
@@ -555,12 +625,16 @@
   logic [7:0]  ram_addr;
   logic        refill_valid;
   logic [4:0]  refill_list;
+  logic        refill_spill;
 
   assign execute_list = {execute_flow, execute_channel};
   assign store_list = {execute_flow, execute_store_channel};
   assign pop = execute_valid & (execute_op[DUE] | execute_op[BEHIND] | execute_op[EXPIRE] | execute_op[SKIP_HELD]
-                                | execute_op[DUE_STORE]);
-  assign store = execute_valid & (execute_op[STORE] | (execute_op[SKIP_HELD] & ~execute_keep) | execute_op[DUE_STORE]);
+                                | execute_op[DUE_STORE] | execute_op[LOAD]);
+  assign store = execute_valid & (execute_op[STORE] | (execute_op[SKIP_HELD] & ~execute_keep) | execute_op[DUE_STORE]
+                                  | execute_op[SPILL]);
+  assign list_pop = pop & ~execute_op[LOAD];
+  assign list_store = store & ~execute_op[SPILL];
   assign reuse = execute_valid & ((execute_op[SKIP_HELD] & ~execute_keep) | execute_op[DUE_STORE]);
   assign push = pop & ~reuse;
   assign take = store & ~reuse;
@@ -568,7 +642,7 @@
   assign from_head = execute_op[DUE] | execute_op[EXPIRE] | execute_op[SKIP_HELD] | execute_op[DUE_STORE];
   assign advance = execute_valid & (from_head | execute_op[SYNC] | execute_op[IN_ORDER] | execute_op[SKIP_ARRIVAL]);
   assign skip = execute_op[EXPIRE] | execute_op[SKIP_HELD] | execute_op[SKIP_ARRIVAL];
-  assign single = execute_entry == list_tail[execute_list];
+  assign single = execute_entry == (execute_op[LOAD] ? spill_tail : list_tail[execute_list]);
   assign release_word_next = from_head ? list_word[execute_list] : execute_word;
   assign expected_next = release_word_next.seq + 16'd1;
   assign store_entry = reuse ? execute_entry : free_head;
@@ -632,7 +706,7 @@
     .ce             (ram_ce),
     .we             (ram_we),
     .addr           (ram_addr),
-    .wdata          ({10'd0, execute_word}),
+    .wdata          ({9'd0, execute_store_channel, execute_word}),
     .rdata          (ram_rdata),
     .bist_mode      (bist_mode),
     .bist_clear     (bist_clear),
@@ -652,6 +726,7 @@
       refill_valid <= pop & ~single;
     end
     refill_list <= execute_list;
+    refill_spill <= execute_op[LOAD];
   end
 
   // Lists
@@ -674,10 +749,10 @@
 
     assign here = execute_list == 5'(list);
     assign other = execute_list == 5'(list ^ 1);
-    assign here_pop = pop & here;
-    assign here_store = store & (store_list == 5'(list));
+    assign here_pop = list_pop & here;
+    assign here_store = list_store & (store_list == 5'(list));
     assign here_first = here_store & ~execute_append;
-    assign here_refill = refill_valid & (refill_list == 5'(list));
+    assign here_refill = refill_valid & ~refill_spill & (refill_list == 5'(list));
 
     always_ff @(posedge clk) begin
       if (rst) begin
@@ -734,6 +809,51 @@
     assign list_word[list] = word;
   end
 
+  // Spill list
+  logic spill_store;
+  logic spill_first;
+  logic spill_pop;
+  logic spill_word_clock;
+
+  assign spill_store = execute_valid & execute_op[SPILL];
+  assign spill_first = spill_store & ~execute_append;
+  assign spill_pop = execute_valid & execute_op[LOAD];
+  assign spill_refill = refill_valid & refill_spill;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      spill_nonempty <= 1'b0;
+      spill_known <= 1'b0;
+      spill_head <= 8'd0;
+    end else begin
+      spill_nonempty <= spill_store | (spill_nonempty & ~(spill_pop & single));
+      spill_known <= spill_first | spill_refill | (spill_known & ~spill_pop);
+      if (spill_first) begin
+        spill_head <= store_entry;
+      end else if (spill_pop) begin
+        spill_head <= link_read;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (spill_store) begin
+      spill_tail <= store_entry;
+    end
+  end
+
+  clock_gate u_spill_gate (
+    .clk     (clk),
+    .enable  (spill_first | spill_refill),
+    .scan_en (scan_en),
+    .gclk    (spill_word_clock)
+  );
+
+  always_ff @(posedge spill_word_clock) begin
+    spill_word <= spill_refill ? ram_rdata[53:0] : execute_word;
+    spill_channel <= spill_refill ? ram_rdata[54] : execute_store_channel;
+  end
+
   // Flows and gap timers
   logic [7:0] prescaler;
   logic       tick;
