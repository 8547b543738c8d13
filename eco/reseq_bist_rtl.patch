--- a/rtl/ocm.sv
+++ b/rtl/ocm.sv
@@ -146,7 +146,9 @@
   // BIST BUS
   logic         bist_enable;
   logic [12:0]  bist_mask;
+  logic [12:0]  bist_mask_seen;
   logic         bist_enable_seen;
+  logic         bist_enable_late;
   logic         bist_enable_last;
   logic         bist_start;
   logic         bist_clear;
@@ -572,20 +574,29 @@
     .q   (bist_enable_seen)
   );
 
+  // The mask is taken at the start through synchronizers of its own. The start comes a cycle after the
+  // enable is seen, so that every mask bit written with the enable has passed its synchronizer by then.
+  sync_2ff #(.WIDTH(13)) u_bist_mask_sync (
+    .clk (clk),
+    .d   (bist_mask),
+    .q   (bist_mask_seen)
+  );
+
   // The edge detector has no reset, so an enable already high when the core
   // reset ends does not start a second run.
   always_ff @(posedge clk) begin
-    bist_enable_last <= bist_enable_seen;
+    bist_enable_late <= bist_enable_seen;
+    bist_enable_last <= bist_enable_late;
   end
 
-  assign bist_start = bist_enable_seen & ~bist_enable_last;
+  assign bist_start = bist_enable_late & ~bist_enable_last;
 
   ocm_bist u_bist (
     .clk           (clk),
     .rst           (rst),
     .bist_enable   (bist_enable),
     .bist_start    (bist_start),
-    .bist_mask     (bist_mask),
+    .bist_mask     (bist_mask_seen),
     .bist_clear    (bist_clear),
     .bist_valid    (bist_valid),
     .bist_write    (bist_write),
--- a/rtl/ocm_bist.sv
+++ b/rtl/ocm_bist.sv
@@ -50,6 +50,9 @@
   logic       operation_data;
   logic       last_address;
   logic       last_operation;
+  logic       start;
+  logic       finish;
+  logic [12:0] run_mask;          // taken at the start, so a run tests the same macros throughout
 
   assign two_operations = (element != 3'd0) && (element != 3'd5);
   assign descending = (element == 3'd3) || (element == 3'd4);
@@ -58,6 +61,8 @@
   assign operation_data = (element == 3'd0) ? 1'b0 : (second ? ~read_data : read_data);
   assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
   assign last_operation = !two_operations || second;
+  assign start = !rst && bist_enable && state == IDLE && bist_start;
+  assign finish = !rst && state == DRAIN && drain_count == 3'd0;
 
   // SEQUENCER
   always_ff @(posedge clk) begin
@@ -116,8 +121,8 @@
       bist_data <= 1'b0;
       bist_compare <= 1'b0;
     end else begin
-      bist_clear <= bist_enable && state == IDLE && bist_start;
-      bist_valid <= (bist_enable && state == MARCH) ? bist_mask : '0;
+      bist_clear <= start;
+      bist_valid <= (bist_enable && state == MARCH) ? run_mask : '0;
       bist_write <= operation_write;
       bist_addr <= address;
       bist_data <= operation_data;
@@ -130,7 +135,7 @@
   logic [3:0]        lowest;
   logic [7:0]        lowest_address;
 
-  assign masked_fail = fail & bist_mask;
+  assign masked_fail = fail & run_mask;
 
   always_comb begin
     lowest = 4'd0;
@@ -147,23 +152,37 @@
     if (rst) begin
       running <= 1'b0;
       done <= 1'b0;
-      fail_flags <= '0;
-      first_macro <= 4'd0;
-      first_address <= 8'd0;
-    end else if (bist_enable && state == IDLE && bist_start) begin
+    end else if (start) begin
       running <= 1'b1;
       done <= 1'b0;
+    end else if (finish) begin
+      running <= 1'b0;
+      done <= 1'b1;
+    end else if (!bist_enable) begin
+      running <= 1'b0;
+    end
+  end
+
+  // The results are written with done and hold until the next start. A core reset clears done and
+  // leaves them, because the TAP shows them only while its synchronized done is set, and a reset that
+  // cleared both at once would show done with the results gone.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      run_mask <= '0;
+    end else if (start) begin
+      run_mask <= bist_mask;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (start) begin
       fail_flags <= '0;
       first_macro <= 4'd0;
       first_address <= 8'd0;
-    end else if (state == DRAIN && drain_count == 3'd0) begin
-      running <= 1'b0;
-      done <= 1'b1;
+    end else if (finish) begin
       fail_flags <= masked_fail;
       first_macro <= lowest;
       first_address <= lowest_address;
-    end else if (!bist_enable) begin
-      running <= 1'b0;
     end
   end
 
--- a/rtl/ocm_reseq.sv
+++ b/rtl/ocm_reseq.sv
@@ -156,6 +156,7 @@
   logic       arrival_sequenced;
   logic [3:0] arrival_flow;
   logic [FLOWS-1:0] arrival_hot;          // arrival_flow, one-hot
+  logic [FLOWS-1:0] head_hot;             // flow of the FIFO head a cycle ago
 
   assign arrival_load = ~arrival_valid & (fifo_count != 5'd0);
   assign fifo_pop = arrival_load;
@@ -176,6 +177,10 @@
   end
 
   always_ff @(posedge clk) begin
+    head_hot <= match_lowest;
+  end
+
+  always_ff @(posedge clk) begin
     if (rst) begin
       arrival_valid <= 1'b0;
       arrival_ready <= 1'b0;
@@ -204,6 +209,26 @@
     end
   end
 
+  // REFILL FORWARDING
+  // A head popped from a list longer than one is refilled from the RAM a cycle after the pop. The flags
+  // take its number from the RAM output, so that they are current when the flow's lock ends.
+  logic [LISTS-1:0] list_refill;
+  logic [LISTS-1:0] known_view;
+  logic [15:0]      seq_view [LISTS];
+  // verilator lint_off UNUSEDSIGNAL
+  logic [63:0]      ram_rdata;            // bits 63:54 are never written
+  word_t            refill_word;
+  // verilator lint_on UNUSEDSIGNAL
+
+  assign refill_word = ram_rdata[53:0];
+
+  always_comb begin
+    for (int list = 0; list < LISTS; list++) begin
+      known_view[list] = list_known[list] | list_refill[list];
+      seq_view[list] = list_refill[list] ? refill_word.seq : list_word[list].seq;
+    end
+  end
+
   // FLOW FLAGS
   // Registered, so a flow is locked for the two cycles after it executes.
   logic [LISTS-1:0] flag_due;
@@ -214,13 +239,13 @@
 
   always_ff @(posedge clk) begin
     for (int list = 0; list < LISTS; list++) begin
-      flag_due[list] <= ~rst & list_nonempty[list] & list_known[list] & (list_word[list].seq == expected[list/2]);
+      flag_due[list] <= ~rst & list_nonempty[list] & known_view[list] & ~list_stale[list] & (seq_view[list] == expected[list/2]);
     end
     for (int flow = 0; flow < FLOWS; flow++) begin
       logic [15:0] step;
 
-      step = list_word[2*flow+1].seq - list_word[2*flow].seq;
-      flag_known[flow] <= ~rst & (list_known[2*flow] | ~list_nonempty[2*flow]) & (list_known[2*flow+1] | ~list_nonempty[2*flow+1]);
+      step = seq_view[2*flow+1] - seq_view[2*flow];
+      flag_known[flow] <= ~rst & (known_view[2*flow] | ~list_nonempty[2*flow]) & (known_view[2*flow+1] | ~list_nonempty[2*flow+1]);
       flag_expire[flow] <= ~rst & holds[flow] & expired[flow];
       flag_low[flow] <= list_nonempty[2*flow+1] & (~list_nonempty[2*flow] | step[15]);
       flag_same[flow] <= list_nonempty[2*flow] & list_nonempty[2*flow+1] & (step == 16'd0);
@@ -238,22 +263,30 @@
   logic        arrival_append;
   logic        arrival_holds;
   logic        arrival_lowest;
+  logic        arrival_stale_only;
+  logic        arrival_tie;               // equal to a head of its flow
   logic [7:0]  arrival_tail;
   logic [7:0]  arrival_head [2];
 
+  // A list that holds only a stale copy does not bound the arrival, because arrivals go ahead of the
+  // copy's drop and may move E far past it.
   assign arrival_list = {arrival_flow, arrival_channel};
+  assign arrival_stale_only = list_stale[arrival_list] & (list_head[arrival_list] == list_tail[arrival_list]);
   assign arrival_distance = arrival_word.seq - expected[arrival_flow];
   assign arrival_tail_step = arrival_word.seq - list_tail_seq[arrival_list];
-  assign arrival_head_step[0] = arrival_word.seq - list_word[{arrival_flow, 1'b0}].seq;
-  assign arrival_head_step[1] = arrival_word.seq - list_word[{arrival_flow, 1'b1}].seq;
+  assign arrival_head_step[0] = arrival_word.seq - seq_view[{arrival_flow, 1'b0}];
+  assign arrival_head_step[1] = arrival_word.seq - seq_view[{arrival_flow, 1'b1}];
 
   always_ff @(posedge clk) begin
     arrival_unsync <= unsync[arrival_flow];
     arrival_equal <= arrival_distance == 16'd0;
-    arrival_late <= arrival_distance[15] | (list_nonempty[arrival_list] & ((arrival_tail_step == 16'd0) | arrival_tail_step[15]));
+    arrival_late <= arrival_distance[15] | (list_nonempty[arrival_list] & ~arrival_stale_only
+                                            & ((arrival_tail_step == 16'd0) | arrival_tail_step[15]));
     arrival_append <= list_nonempty[arrival_list];
     arrival_holds <= holds[arrival_flow];
     arrival_lowest <= (~list_nonempty[{arrival_flow, 1'b0}] | arrival_head_step[0][15]) & (~list_nonempty[{arrival_flow, 1'b1}] | arrival_head_step[1][15]);
+    arrival_tie <= (list_nonempty[{arrival_flow, 1'b0}] & (arrival_head_step[0] == 16'd0))
+                 | (list_nonempty[{arrival_flow, 1'b1}] & (arrival_head_step[1] == 16'd0));
     arrival_tail <= list_tail[arrival_list];
     arrival_head[0] <= list_head[{arrival_flow, 1'b0}];
     arrival_head[1] <= list_head[{arrival_flow, 1'b1}];
@@ -265,7 +298,10 @@
   logic [3:0]            execute_flow;
   logic                  execute_channel;
   logic [7:0]            execute_entry;   // head to pop, or tail to append to
+  logic                  execute_store_channel;
+  logic [7:0]            execute_tail;    // tail to append to
   logic                  execute_append;
+  logic                  execute_keep;    // a skip that leaves the arrival for another look
   logic                  execute_same;
   word_t                 execute_word;
   logic [FLOWS-1:0]      execute_hot;     // flow in execute, one-hot
@@ -281,6 +317,7 @@
   logic                  out_space;
   logic                  pool_space;
   logic [FLOWS-1:0]      drain_candidate;
+  logic [FLOWS-1:0]      drain_blocked;
   logic [FLOWS-1:0]      drain_grant;
   logic                  drain_any;
   logic [2:0]            drain_op [FLOWS];
@@ -290,7 +327,14 @@
   logic [7:0]            pick_entry;
   logic [3:0]            pick_flow;
   logic                  pick_same;
+  logic                  pick_append;
+  logic                  pick_keep;
   logic                  pick_valid;
+  logic                  pick_hold;
+  logic                  drain_pick;
+  logic                  arrival_due;
+  logic                  arrival_stale;
+  logic                  arrival_stale_followed;
   logic                  arrival_open;
   logic [OPERATIONS-1:0] arrival_op;
   logic                  arrival_releases;
@@ -301,11 +345,16 @@
 
   assign execute_releases = execute_valid & (execute_op[DUE] | execute_op[EXPIRE] | execute_op[SKIP_HELD] | execute_op[UNSEQUENCED]
                                              | execute_op[SYNC] | execute_op[IN_ORDER] | execute_op[SKIP_ARRIVAL]);
-  assign execute_frees = execute_valid & (execute_op[DUE] | execute_op[BEHIND] | execute_op[EXPIRE] | execute_op[SKIP_HELD]);
+  assign execute_frees = execute_valid & (execute_op[DUE] | execute_op[BEHIND] | execute_op[EXPIRE]
+                                          | (execute_op[SKIP_HELD] & execute_keep));
   assign out_space = (out_count + 3'(execute_releases) + 3'(release_valid)) < 3'(OUT_DEPTH);
   assign pool_space = (free_count > 9'd1) | ((free_count == 9'd1) & ~(execute_valid & execute_op[STORE])) | execute_frees;
 
   // Drain: a stale copy first, then a due head, then the gap timer
+  // A drain would lock its flow when the arrival being loaded, or loaded a cycle ago, needs it. The
+  // FIFO head's flow is taken from a cycle ago, which is the one loaded unless the FIFO was empty.
+  assign drain_blocked = (arrival_hot & {FLOWS{arrival_valid & ~arrival_ready}}) | (head_hot & {FLOWS{arrival_load}});
+
   always_comb begin
     for (int flow = 0; flow < FLOWS; flow++) begin
       logic stale;
@@ -313,7 +362,7 @@
 
       stale = list_stale[2*flow] | list_stale[2*flow+1];
       due = flag_due[2*flow] | flag_due[2*flow+1];
-      drain_candidate[flow] = ~lock[flow] & flag_known[flow] & (stale | ((due | flag_expire[flow]) & out_space));
+      drain_candidate[flow] = ~lock[flow] & ~drain_blocked[flow] & flag_known[flow] & (stale | ((due | flag_expire[flow]) & out_space));
       drain_op[flow] = stale ? 3'b010 : (due ? 3'b001 : 3'b100);
       if (stale) begin
         drain_channel[flow] = ~list_stale[2*flow];
@@ -329,17 +378,21 @@
   assign drain_any = |drain_candidate;
 
   // Arrival
-  assign arrival_open = arrival_valid & arrival_ready & arrival_sequenced & ~|(lock & arrival_hot) & flag_known[arrival_flow]
-                      & ~list_stale[{arrival_flow, 1'b0}] & ~list_stale[{arrival_flow, 1'b1}]
-                      & ~flag_due[{arrival_flow, 1'b0}] & ~flag_due[{arrival_flow, 1'b1}];
+  // The arrival goes ahead of every drain, so that the FIFO moves at the flow's own rate. A copy of a due
+  // head is dropped as late, and a skip waits for a stale copy, whose number the lowest head would give.
+  // An in-order arrival waits for a stale copy with entries behind it, since one of those may be E.
+  assign arrival_due = flag_due[{arrival_flow, 1'b0}] | flag_due[{arrival_flow, 1'b1}];
+  assign arrival_stale = list_stale[{arrival_flow, 1'b0}] | list_stale[{arrival_flow, 1'b1}];
+  assign arrival_stale_followed = (list_stale[{arrival_flow, 1'b0}] & (list_head[{arrival_flow, 1'b0}] != list_tail[{arrival_flow, 1'b0}]))
+                                | (list_stale[{arrival_flow, 1'b1}] & (list_head[{arrival_flow, 1'b1}] != list_tail[{arrival_flow, 1'b1}]));
 
   always_comb begin
     arrival_op = '0;
     if (arrival_unsync) begin
       arrival_op[SYNC] = 1'b1;
-    end else if (arrival_equal) begin
+    end else if (arrival_equal & ~arrival_due) begin
       arrival_op[IN_ORDER] = 1'b1;
-    end else if (arrival_late) begin
+    end else if (arrival_equal | arrival_late) begin
       arrival_op[LATE] = 1'b1;
     end else if (pool_space) begin
       arrival_op[STORE] = 1'b1;
@@ -350,11 +403,21 @@
     end
   end
 
+  assign arrival_open = arrival_valid & arrival_ready & arrival_sequenced & ~|(lock & arrival_hot) & flag_known[arrival_flow]
+                      & ~(arrival_stale & (arrival_op[SKIP_ARRIVAL] | arrival_op[SKIP_HELD]))
+                      & ~(arrival_stale_followed & arrival_op[IN_ORDER]);
   assign arrival_releases = arrival_op[SYNC] | arrival_op[IN_ORDER] | arrival_op[SKIP_ARRIVAL] | arrival_op[SKIP_HELD];
-  assign arrival_pick = ~drain_any & arrival_open & (~arrival_releases | out_space);
-  assign unsequenced_pick = ~drain_any & arrival_valid & ~arrival_sequenced & out_space;
-  assign arrival_consume = unsequenced_pick | (arrival_pick & ~arrival_op[SKIP_HELD]);
-  assign pick_valid = drain_any | arrival_pick | unsequenced_pick;
+
+  // A skip of a held entry stores the arrival in the freed entry, and writes the RAM a cycle late when the
+  // refill of the popped list reads it, so nothing is picked in that cycle. An arrival equal to a held
+  // head is not stored: the skip frees the entry, and the arrival is looked at again, to fall behind.
+  assign pick_keep = arrival_op[SKIP_HELD] & arrival_tie;
+  assign pick_hold = execute_valid & execute_op[SKIP_HELD] & ~execute_keep & execute_append;
+  assign arrival_pick = ~pick_hold & arrival_open & (~arrival_releases | out_space);
+  assign unsequenced_pick = ~pick_hold & arrival_valid & ~arrival_sequenced & out_space;
+  assign drain_pick = ~pick_hold & ~arrival_pick & ~unsequenced_pick & drain_any;
+  assign arrival_consume = unsequenced_pick | (arrival_pick & ~pick_keep);
+  assign pick_valid = drain_pick | arrival_pick | unsequenced_pick;
 
   always_comb begin
     logic [2:0] op;
@@ -370,7 +433,8 @@
       entry = entry | (list_head[{4'(flow), drain_channel[flow]}] & {8{drain_grant[flow]}});
     end
 
-    if (drain_any) begin
+    pick_append = arrival_append;
+    if (drain_pick) begin
       pick_op = '0;
       pick_op[DUE] = op[0];
       pick_op[BEHIND] = op[1];
@@ -392,6 +456,9 @@
       pick_channel = arrival_op[SKIP_HELD] ? flag_low[arrival_flow] : arrival_channel;
       pick_entry = arrival_op[SKIP_HELD] ? arrival_head[flag_low[arrival_flow]] : arrival_tail;
       pick_same = flag_same[arrival_flow];
+      if (arrival_op[SKIP_HELD] & (flag_low[arrival_flow] == arrival_channel) & (arrival_head[arrival_channel] == arrival_tail)) begin
+        pick_append = 1'b0;
+      end
     end
   end
 
@@ -406,7 +473,7 @@
       written_last <= '0;
     end else begin
       execute_valid <= pick_valid;
-      execute_hot <= drain_any ? drain_grant : (arrival_hot & {FLOWS{arrival_pick}});
+      execute_hot <= drain_pick ? drain_grant : (arrival_hot & {FLOWS{arrival_pick}});
       last_hot <= execute_hot;
       written_last <= cfg_flow_written;
     end
@@ -417,7 +484,10 @@
     execute_flow <= pick_flow;
     execute_channel <= pick_channel;
     execute_entry <= pick_entry;
-    execute_append <= arrival_append;
+    execute_store_channel <= arrival_channel;
+    execute_tail <= arrival_tail;
+    execute_append <= pick_append;
+    execute_keep <= pick_keep;
     execute_same <= pick_same;
   end
 
@@ -433,55 +503,70 @@
   end
 
   // EXECUTE
-  logic [4:0]  execute_list;
+  logic [4:0]  execute_list;            // list popped, or stored to by a plain store
+  logic [4:0]  store_list;
   logic        pop;
   logic        store;
+  logic        reuse;                   // a skip of a held entry, whose entry takes the arrival
+  logic        push;
+  logic        take;
+  logic        append;
   logic        from_head;
   logic        advance;
   logic        skip;
   logic        single;
   word_t       release_word_next;
   logic [15:0] expected_next;
+  logic [7:0]  store_entry;
   logic [7:0]  free_head;
   logic [7:0]  free_next;               // second entry of the free list
   logic [7:0]  link [ENTRIES];
   logic [7:0]  link_address;
   logic [7:0]  link_read;
+  logic [7:0]  link_write_entry;
+  logic [7:0]  link_write_data;
   logic        link_write;
+  logic        late_write;
+  logic [7:0]  late_write_entry;
   logic        ram_ce;
   logic        ram_we;
   logic [7:0]  ram_addr;
-  // verilator lint_off UNUSEDSIGNAL
-  logic [63:0] ram_rdata;                // bits 63:54 are never written
-  // verilator lint_on UNUSEDSIGNAL
   logic        refill_valid;
   logic [4:0]  refill_list;
 
   assign execute_list = {execute_flow, execute_channel};
+  assign store_list = {execute_flow, execute_store_channel};
   assign pop = execute_valid & (execute_op[DUE] | execute_op[BEHIND] | execute_op[EXPIRE] | execute_op[SKIP_HELD]);
-  assign store = execute_valid & execute_op[STORE];
+  assign store = execute_valid & (execute_op[STORE] | (execute_op[SKIP_HELD] & ~execute_keep));
+  assign reuse = execute_valid & execute_op[SKIP_HELD] & ~execute_keep;
+  assign push = pop & ~reuse;
+  assign take = store & ~reuse;
+  assign append = store & execute_append;
   assign from_head = execute_op[DUE] | execute_op[EXPIRE] | execute_op[SKIP_HELD];
   assign advance = execute_valid & (from_head | execute_op[SYNC] | execute_op[IN_ORDER] | execute_op[SKIP_ARRIVAL]);
   assign skip = execute_op[EXPIRE] | execute_op[SKIP_HELD] | execute_op[SKIP_ARRIVAL];
   assign single = execute_entry == list_tail[execute_list];
   assign release_word_next = from_head ? list_word[execute_list] : execute_word;
   assign expected_next = release_word_next.seq + 16'd1;
+  assign store_entry = reuse ? execute_entry : free_head;
 
   // Link table and free list
   // A pop links the freed head in front of the free list, and an append links the new
-  // entry behind the tail. Both write the entry named by execute_entry with free_head.
-  // The second free entry is kept in free_next, so a store reads the link table from a
-  // register with no other load.
+  // entry behind the tail. A skip of a held entry does neither with the free list: the
+  // popped entry takes the arrival. The second free entry is kept in free_next, so a
+  // store reads the link table from a register with no other load.
   assign link_address = pop ? execute_entry : free_next;
   assign link_read = link[link_address];
-  assign link_write = pop | (store & execute_append);
+  assign link_write = push | append;
+  assign link_write_entry = push ? execute_entry : execute_tail;
+  assign link_write_data = push ? free_head : store_entry;
 
   always_ff @(posedge clk) begin
     for (int entry = 0; entry < ENTRIES; entry++) begin
       if (rst) begin
         link[entry] <= 8'(entry + 1);
-      end else if (link_write && (execute_entry == 8'(entry))) begin
-        link[entry] <= free_head;
+      end else if (link_write && (link_write_entry == 8'(entry))) begin
+        link[entry] <= link_write_data;
       end
     end
   end
@@ -491,11 +576,11 @@
       free_head <= 8'd0;
       free_next <= 8'd1;
       free_count <= 9'(ENTRIES);
-    end else if (pop) begin
+    end else if (push) begin
       free_head <= execute_entry;
       free_next <= free_head;
       free_count <= free_count + 9'd1;
-    end else if (store) begin
+    end else if (take) begin
       free_head <= free_next;
       free_next <= link_read;
       free_count <= free_count - 9'd1;
@@ -504,9 +589,19 @@
 
   // Reorder RAM
   // A pop reads the next entry of its list, which lands in the head register a cycle later.
-  assign ram_ce = (pop & ~single) | (store & execute_append);
-  assign ram_we = store;
-  assign ram_addr = store ? free_head : link_read;
+  // The entry appended by a skip of a held entry is written in the cycle after, which picks nothing.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      late_write <= 1'b0;
+    end else begin
+      late_write <= reuse & append;
+    end
+    late_write_entry <= execute_entry;
+  end
+
+  assign ram_ce = (pop & ~single) | (take & append) | late_write;
+  assign ram_we = (take & append) | late_write;
+  assign ram_addr = late_write ? late_write_entry : ((take & append) ? free_head : link_read);
 
   sram_256x64 u_ram (
     .clk            (clk),
@@ -557,7 +652,7 @@
     assign here = execute_list == 5'(list);
     assign other = execute_list == 5'(list ^ 1);
     assign here_pop = pop & here;
-    assign here_store = store & here;
+    assign here_store = store & (store_list == 5'(list));
     assign here_first = here_store & ~execute_append;
     assign here_refill = refill_valid & (refill_list == 5'(list));
 
@@ -576,10 +671,10 @@
     always_ff @(posedge clk) begin
       if (rst) begin
         head <= 8'd0;
+      end else if (here_first) begin
+        head <= store_entry;
       end else if (here_pop) begin
         head <= link_read;
-      end else if (here_first) begin
-        head <= free_head;
       end
     end
 
@@ -591,7 +686,7 @@
     );
 
     always_ff @(posedge tail_clock) begin
-      tail <= free_head;
+      tail <= store_entry;
       tail_seq <= execute_word.seq;
     end
 
@@ -606,6 +701,7 @@
       word <= here_refill ? ram_rdata[53:0] : execute_word;
     end
 
+    assign list_refill[list] = here_refill;
     assign list_nonempty[list] = nonempty;
     assign list_known[list] = known;
     assign list_stale[list] = stale;
--- a/rtl/ocm_tap.sv
+++ b/rtl/ocm_tap.sv
@@ -123,8 +123,8 @@
   end
 
   // BIST STATUS SYNCHRONIZERS
-  // Only running and done are synchronized. The other status fields are
-  // stable by the time done is seen here.
+  // Only running and done are synchronized. The other status fields are written with done and
+  // held until the next start, so they are taken only while done is seen here.
   sync_2ff #(.WIDTH(2)) u_status_sync (
     .clk (tck),
     .d   ({bist_running, bist_done}),
@@ -138,7 +138,8 @@
       case (instruction)
         IR_IDCODE:      dr_shift_next = IDCODE;
         IR_BIST_CTRL:   dr_shift_next = {18'd0, bist_enable_q, mask_q};
-        IR_BIST_STATUS: dr_shift_next = {5'd0, running_seen, done_seen, bist_fail, bist_first_macro, bist_first_address};
+        IR_BIST_STATUS: dr_shift_next = {5'd0, running_seen, done_seen,
+                                         done_seen ? {bist_fail, bist_first_macro, bist_first_address} : 25'd0};
         default:        dr_shift_next = 32'd0;
       endcase
     end else if (state == SHIFT_DR) begin
