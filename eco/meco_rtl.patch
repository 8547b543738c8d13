--- a/rtl/ocm.sv
+++ b/rtl/ocm.sv
@@ -194,6 +194,7 @@
   logic [319:0] cfg_flow_sid;
   logic [15:0]  cfg_flow_written;
   logic [15:0]  flow_busy;
+  logic [4:0]   fifo_entries;
 
   // EVENTS
   logic [1:0]   evt_ncp_unmatched;
@@ -460,6 +461,7 @@
     .evt_late_drop    (evt_late_drop),
     .evt_lost_valid   (evt_lost_valid),
     .evt_lost_count   (evt_lost_count),
+    .fifo_entries     (fifo_entries),
     .bist_mode        (bist_enable),
     .bist_clear       (bist_clear),
     .bist_valid       (bist_valid[12]),
@@ -546,7 +548,8 @@
     .evt_fifo_drop       (evt_fifo_drop),
     .evt_late_drop       (evt_late_drop),
     .evt_lost_valid      (evt_lost_valid),
-    .evt_lost_count      (evt_lost_count)
+    .evt_lost_count      (evt_lost_count),
+    .fifo_entries        (fifo_entries)
   );
 
   // TAP AND BIST
--- a/rtl/ocm_regs.sv
+++ b/rtl/ocm_regs.sv
@@ -35,6 +35,7 @@
   output logic [16*20-1:0] cfg_flow_sid,
   output logic [15:0]    cfg_flow_written,
   input  logic [15:0]    flow_busy,
+  input  logic [4:0]     fifo_entries,
 
   // events
   input  logic [1:0]     evt_ncp_unmatched,
@@ -53,7 +54,7 @@
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4F434D13;
-  localparam logic [7:0]  METAL_REVISION = 8'd0;
+  localparam logic [7:0]  METAL_REVISION = 8'd1;
   localparam logic [15:0] WAIT_RESET = 16'd16;
   localparam int COUNTERS = 17;
 
@@ -88,6 +89,7 @@
   logic [3:0]  flow_index;
   logic [31:0] read_value;
   logic [7:0]  revision;
+  logic [4:0]  fifo_high_water;
   logic        decode_error;
   logic        write_strobe;
   logic        read_strobe;
@@ -182,6 +184,7 @@
       14'd4: read_value = {16'd0, reseq_wait};
       14'd5: read_value = {24'd0, half_state};
       14'd6: read_value = {24'd0, revision};
+      14'd7: read_value = {27'd0, fifo_high_water};
       14'd8, 14'd9, 14'd10, 14'd11, 14'd12: begin
         counter_hit   = 1'b1;
         counter_index = 5'(request_addr - 14'd8);
@@ -317,6 +320,16 @@
   assign cfg_profile_enable = profile_enable;
   assign cfg_wait           = reseq_wait;
 
+  // FIFO HIGH WATER
+  // On the ungated clock, because the metal fix builds it from spare flops on an ungated leaf.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fifo_high_water <= 5'd0;
+    end else if (fifo_entries > fifo_high_water) begin
+      fifo_high_water <= fifo_entries;
+    end
+  end
+
   // FLOW TABLE
   for (genvar flow = 0; flow < 16; flow++) begin : g_flow
     logic        flow_clock;
--- a/rtl/ocm_reseq.sv
+++ b/rtl/ocm_reseq.sv
@@ -25,6 +25,7 @@
   output logic              evt_late_drop,
   output logic              evt_lost_valid,
   output logic [15:0]       evt_lost_count,
+  output logic [4:0]        fifo_entries,
 
   input  logic              bist_mode,
   input  logic              bist_clear,
@@ -133,6 +134,8 @@
     end
   end
 
+  assign fifo_entries = fifo_count;
+
   // CLASSIFICATION
   logic [FLOWS-1:0] match;
   logic [FLOWS-1:0] match_lowest;
