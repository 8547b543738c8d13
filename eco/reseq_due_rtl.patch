--- a/rtl/ocm_reseq.sv
+++ b/rtl/ocm_reseq.sv
@@ -54,7 +54,8 @@
   localparam int STORE = 7;
   localparam int SKIP_ARRIVAL = 8;
   localparam int SKIP_HELD = 9;
-  localparam int OPERATIONS = 10;
+  localparam int DUE_STORE = 10;
+  localparam int OPERATIONS = 11;
 
   // Held descriptor, as kept in the FIFO, the head registers and the RAM
   typedef struct packed {
@@ -259,7 +260,8 @@
   logic [15:0] arrival_head_step [2];
   logic        arrival_unsync;
   logic        arrival_equal;
-  logic        arrival_late;
+  logic        arrival_behind;
+  logic        arrival_before_tail;       // not after the tail of its list
   logic        arrival_append;
   logic        arrival_holds;
   logic        arrival_lowest;
@@ -280,8 +282,8 @@
   always_ff @(posedge clk) begin
     arrival_unsync <= unsync[arrival_flow];
     arrival_equal <= arrival_distance == 16'd0;
-    arrival_late <= arrival_distance[15] | (list_nonempty[arrival_list] & ~arrival_stale_only
-                                            & ((arrival_tail_step == 16'd0) | arrival_tail_step[15]));
+    arrival_behind <= arrival_distance[15];
+    arrival_before_tail <= list_nonempty[arrival_list] & ~arrival_stale_only & ((arrival_tail_step == 16'd0) | arrival_tail_step[15]);
     arrival_append <= list_nonempty[arrival_list];
     arrival_holds <= holds[arrival_flow];
     arrival_lowest <= (~list_nonempty[{arrival_flow, 1'b0}] | arrival_head_step[0][15]) & (~list_nonempty[{arrival_flow, 1'b1}] | arrival_head_step[1][15]);
@@ -333,6 +335,9 @@
   logic                  pick_hold;
   logic                  drain_pick;
   logic                  arrival_due;
+  logic                  arrival_due_channel;
+  logic                  arrival_wait;
+  logic                  pop_channel;     // head popped by an arrival
   logic                  arrival_stale;
   logic                  arrival_stale_followed;
   logic                  arrival_open;
@@ -344,7 +349,8 @@
   assign lock = execute_hot | last_hot | cfg_flow_written | written_last;
 
   assign execute_releases = execute_valid & (execute_op[DUE] | execute_op[EXPIRE] | execute_op[SKIP_HELD] | execute_op[UNSEQUENCED]
-                                             | execute_op[SYNC] | execute_op[IN_ORDER] | execute_op[SKIP_ARRIVAL]);
+                                             | execute_op[SYNC] | execute_op[IN_ORDER] | execute_op[SKIP_ARRIVAL]
+                                             | execute_op[DUE_STORE]);
   assign execute_frees = execute_valid & (execute_op[DUE] | execute_op[BEHIND] | execute_op[EXPIRE]
                                           | (execute_op[SKIP_HELD] & execute_keep));
   assign out_space = (out_count + 3'(execute_releases) + 3'(release_valid)) < 3'(OUT_DEPTH);
@@ -378,10 +384,17 @@
   assign drain_any = |drain_candidate;
 
   // Arrival
-  // The arrival goes ahead of every drain, so that the FIFO moves at the flow's own rate. A copy of a due
-  // head is dropped as late, and a skip waits for a stale copy, whose number the lowest head would give.
-  // An in-order arrival waits for a stale copy with entries behind it, since one of those may be E.
+  // The arrival goes ahead of every drain, so that the FIFO moves at the flow's own rate. It is judged as
+  // if its flow's due heads had left: a copy of a due head is dropped as late, an arrival past its list's
+  // tail releases a due head and takes its entry, and any other arrival ahead of E waits until no head is
+  // due and no stale copy hides entries behind it, one of which may be due.
+  // Skips and stores that release a due head wait for a stale copy, whose number the lowest head would
+  // give. An in-order arrival waits for a stale copy with entries behind it, since one of those may be E.
+  // A skip on a full pool waits while any flow has a due head, because that head's drain frees an entry.
   assign arrival_due = flag_due[{arrival_flow, 1'b0}] | flag_due[{arrival_flow, 1'b1}];
+  assign arrival_due_channel = ~flag_due[{arrival_flow, 1'b0}];
+  assign arrival_wait = ~arrival_unsync & ~arrival_equal & ~arrival_behind & arrival_before_tail
+                      & (arrival_due | arrival_stale_followed);
   assign arrival_stale = list_stale[{arrival_flow, 1'b0}] | list_stale[{arrival_flow, 1'b1}];
   assign arrival_stale_followed = (list_stale[{arrival_flow, 1'b0}] & (list_head[{arrival_flow, 1'b0}] != list_tail[{arrival_flow, 1'b0}]))
                                 | (list_stale[{arrival_flow, 1'b1}] & (list_head[{arrival_flow, 1'b1}] != list_tail[{arrival_flow, 1'b1}]));
@@ -392,8 +405,12 @@
       arrival_op[SYNC] = 1'b1;
     end else if (arrival_equal & ~arrival_due) begin
       arrival_op[IN_ORDER] = 1'b1;
-    end else if (arrival_equal | arrival_late) begin
+    end else if (arrival_equal | arrival_behind | (arrival_before_tail & ~arrival_due & ~arrival_stale_followed)) begin
       arrival_op[LATE] = 1'b1;
+    end else if (arrival_before_tail) begin
+      arrival_op = '0;
+    end else if (arrival_due) begin
+      arrival_op[DUE_STORE] = 1'b1;
     end else if (pool_space) begin
       arrival_op[STORE] = 1'b1;
     end else if (~arrival_holds | arrival_lowest) begin
@@ -404,16 +421,21 @@
   end
 
   assign arrival_open = arrival_valid & arrival_ready & arrival_sequenced & ~|(lock & arrival_hot) & flag_known[arrival_flow]
-                      & ~(arrival_stale & (arrival_op[SKIP_ARRIVAL] | arrival_op[SKIP_HELD]))
+                      & ~arrival_wait
+                      & ~((arrival_op[SKIP_ARRIVAL] | arrival_op[SKIP_HELD]) & |flag_due)
+                      & ~(arrival_stale & (arrival_op[SKIP_ARRIVAL] | arrival_op[SKIP_HELD] | arrival_op[DUE_STORE]))
                       & ~(arrival_stale_followed & arrival_op[IN_ORDER]);
-  assign arrival_releases = arrival_op[SYNC] | arrival_op[IN_ORDER] | arrival_op[SKIP_ARRIVAL] | arrival_op[SKIP_HELD];
+  assign arrival_releases = arrival_op[SYNC] | arrival_op[IN_ORDER] | arrival_op[SKIP_ARRIVAL] | arrival_op[SKIP_HELD]
+                          | arrival_op[DUE_STORE];
 
-  // A skip of a held entry stores the arrival in the freed entry, and writes the RAM a cycle late when the
-  // refill of the popped list reads it, so nothing is picked in that cycle. An arrival equal to a held
-  // head is not stored: the skip frees the entry, and the arrival is looked at again, to fall behind.
+  // A skip of a held entry, or the release of a due head, stores the arrival in the freed entry, and writes
+  // the RAM a cycle late when the refill of the popped list reads it, so nothing is picked in that cycle.
+  // An arrival equal to a held head is not stored by a skip: the skip frees the entry, and the arrival is
+  // looked at again, to fall behind.
   assign pick_keep = arrival_op[SKIP_HELD] & arrival_tie;
-  assign pick_hold = execute_valid & execute_op[SKIP_HELD] & ~execute_keep & execute_append;
+  assign pick_hold = execute_valid & (execute_op[SKIP_HELD] | execute_op[DUE_STORE]) & ~execute_keep & execute_append;
   assign arrival_pick = ~pick_hold & arrival_open & (~arrival_releases | out_space);
+  assign pop_channel = arrival_op[DUE_STORE] ? arrival_due_channel : flag_low[arrival_flow];
   assign unsequenced_pick = ~pick_hold & arrival_valid & ~arrival_sequenced & out_space;
   assign drain_pick = ~pick_hold & ~arrival_pick & ~unsequenced_pick & drain_any;
   assign arrival_consume = unsequenced_pick | (arrival_pick & ~pick_keep);
@@ -453,10 +475,10 @@
     end else begin
       pick_op = arrival_op;
       pick_flow = arrival_flow;
-      pick_channel = arrival_op[SKIP_HELD] ? flag_low[arrival_flow] : arrival_channel;
-      pick_entry = arrival_op[SKIP_HELD] ? arrival_head[flag_low[arrival_flow]] : arrival_tail;
+      pick_channel = (arrival_op[SKIP_HELD] | arrival_op[DUE_STORE]) ? pop_channel : arrival_channel;
+      pick_entry = (arrival_op[SKIP_HELD] | arrival_op[DUE_STORE]) ? arrival_head[pop_channel] : arrival_tail;
       pick_same = flag_same[arrival_flow];
-      if (arrival_op[SKIP_HELD] & (flag_low[arrival_flow] == arrival_channel) & (arrival_head[arrival_channel] == arrival_tail)) begin
+      if ((arrival_op[SKIP_HELD] | arrival_op[DUE_STORE]) & (pop_channel == arrival_channel) & (arrival_head[arrival_channel] == arrival_tail)) begin
         pick_append = 1'b0;
       end
     end
@@ -507,7 +529,7 @@
   logic [4:0]  store_list;
   logic        pop;
   logic        store;
-  logic        reuse;                   // a skip of a held entry, whose entry takes the arrival
+  logic        reuse;                   // a pop whose entry takes the arrival
   logic        push;
   logic        take;
   logic        append;
@@ -536,13 +558,14 @@
 
   assign execute_list = {execute_flow, execute_channel};
   assign store_list = {execute_flow, execute_store_channel};
-  assign pop = execute_valid & (execute_op[DUE] | execute_op[BEHIND] | execute_op[EXPIRE] | execute_op[SKIP_HELD]);
-  assign store = execute_valid & (execute_op[STORE] | (execute_op[SKIP_HELD] & ~execute_keep));
-  assign reuse = execute_valid & execute_op[SKIP_HELD] & ~execute_keep;
+  assign pop = execute_valid & (execute_op[DUE] | execute_op[BEHIND] | execute_op[EXPIRE] | execute_op[SKIP_HELD]
+                                | execute_op[DUE_STORE]);
+  assign store = execute_valid & (execute_op[STORE] | (execute_op[SKIP_HELD] & ~execute_keep) | execute_op[DUE_STORE]);
+  assign reuse = execute_valid & ((execute_op[SKIP_HELD] & ~execute_keep) | execute_op[DUE_STORE]);
   assign push = pop & ~reuse;
   assign take = store & ~reuse;
   assign append = store & execute_append;
-  assign from_head = execute_op[DUE] | execute_op[EXPIRE] | execute_op[SKIP_HELD];
+  assign from_head = execute_op[DUE] | execute_op[EXPIRE] | execute_op[SKIP_HELD] | execute_op[DUE_STORE];
   assign advance = execute_valid & (from_head | execute_op[SYNC] | execute_op[IN_ORDER] | execute_op[SKIP_ARRIVAL]);
   assign skip = execute_op[EXPIRE] | execute_op[SKIP_HELD] | execute_op[SKIP_ARRIVAL];
   assign single = execute_entry == list_tail[execute_list];
@@ -552,7 +575,7 @@
 
   // Link table and free list
   // A pop links the freed head in front of the free list, and an append links the new
-  // entry behind the tail. A skip of a held entry does neither with the free list: the
+  // entry behind the tail. A pop that reuses its entry does neither with the free list: the
   // popped entry takes the arrival. The second free entry is kept in free_next, so a
   // store reads the link table from a register with no other load.
   assign link_address = pop ? execute_entry : free_next;
@@ -589,7 +612,7 @@
 
   // Reorder RAM
   // A pop reads the next entry of its list, which lands in the head register a cycle later.
-  // The entry appended by a skip of a held entry is written in the cycle after, which picks nothing.
+  // The entry appended by a pop that reuses it is written in the cycle after, which picks nothing.
   always_ff @(posedge clk) begin
     if (rst) begin
       late_write <= 1'b0;
