--- a/rtl/ocm_reseq.sv
+++ b/rtl/ocm_reseq.sv
@@ -43,7 +43,7 @@
   localparam int FIFO_DEPTH = 16;
   localparam int OUT_DEPTH = 4;
   localparam int SPILL_LEVEL = 12;      // FIFO count at which the head moves to the spill list
-  localparam int SPILL_RESERVE = 16;    // pool entries that the spill list leaves for held entries
+  localparam int SPILL_RESERVE = 2;     // pool entries that the spill list leaves for held entries
 
   // Bits of the one-hot operation code
   localparam int DUE = 0;
@@ -430,6 +430,8 @@
   // Skips and stores that release a due head wait for a stale copy, whose number the lowest head would
   // give. An in-order arrival waits for a stale copy with entries behind it, since one of those may be E.
   // A skip on a full pool waits while any flow has a due head, because that head's drain frees an entry.
+  // Once its flow's gap timer has expired, only an arrival equal to E goes ahead. Any other waits for the
+  // timer's skip, which would otherwise find the flow locked by its arrivals for as long as they come.
   assign arrival_due = flag_due[{arrival_flow, 1'b0}] | flag_due[{arrival_flow, 1'b1}];
   assign arrival_due_channel = ~flag_due[{arrival_flow, 1'b0}];
   assign arrival_wait = ~arrival_unsync & ~arrival_equal & ~arrival_behind & arrival_before_tail
@@ -461,6 +463,7 @@
 
   assign arrival_open = arrival_valid & arrival_ready & arrival_sequenced & ~|(lock & arrival_hot) & flag_known[arrival_flow]
                       & ~arrival_wait
+                      & ~(flag_expire[arrival_flow] & ~arrival_equal)
                       & ~((arrival_op[SKIP_ARRIVAL] | arrival_op[SKIP_HELD]) & |flag_due)
                       & ~(arrival_stale & (arrival_op[SKIP_ARRIVAL] | arrival_op[SKIP_HELD] | arrival_op[DUE_STORE]))
                       & ~(arrival_stale_followed & arrival_op[IN_ORDER]);
@@ -483,8 +486,10 @@
   // Spill and load
   // A spill moves the FIFO head to the spill list when the FIFO holds SPILL_LEVEL or more while the arrival
   // register loads or its arrival waits, and at any time when the FIFO is one short of full. It never follows
-  // a spill in execute, whose new tail it would not see. It leaves SPILL_RESERVE entries for held descriptors
-  // and stops while the output queue is full, so that a low desc_ready fills the FIFO as before.
+  // a spill in execute, whose new tail it would not see, so drains keep every other cycle. It may take any
+  // entry but the last SPILL_RESERVE, those freed by due releases while an arrival waits included. With two
+  // left, a store judged while a spill executes still finds the pool not full. Spills stop while the output
+  // queue is full, so that a low desc_ready fills the FIFO as before.
   // A load pops the spill list's head into the empty arrival register. An arrival taken without a list
   // operation loads the next head in the same pick, so that the spill list drains faster than frames come.
   assign spill_busy = execute_valid & execute_op[SPILL];
