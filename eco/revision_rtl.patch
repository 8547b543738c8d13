--- a/rtl/ocm_regs.sv
+++ b/rtl/ocm_regs.sv
@@ -52,7 +52,8 @@
   input  logic [15:0]    evt_lost_count
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4F434D12;
+  localparam logic [31:0] BLOCK_ID = 32'h4F434D13;
+  localparam logic [7:0]  METAL_REVISION = 8'd0;
   localparam logic [15:0] WAIT_RESET = 16'd16;
   localparam int COUNTERS = 17;
 
@@ -86,6 +87,7 @@
   logic        flow_hit;
   logic [3:0]  flow_index;
   logic [31:0] read_value;
+  logic [7:0]  revision;
   logic        decode_error;
   logic        write_strobe;
   logic        read_strobe;
@@ -148,6 +150,15 @@
     request_wdata <= req_wdata;
   end
 
+  // METAL REVISION
+  for (genvar index = 0; index < 8; index++) begin : g_revision
+    revision_bit #(
+      .VALUE (METAL_REVISION[index])
+    ) u_bit (
+      .level (revision[index])
+    );
+  end
+
   // ADDRESS DECODE
   assign table_access  = request_addr[13];
   assign table_channel = request_addr[12];
@@ -170,6 +181,7 @@
       14'd3: read_value = {24'd0, profile_in_use};
       14'd4: read_value = {16'd0, reseq_wait};
       14'd5: read_value = {24'd0, half_state};
+      14'd6: read_value = {24'd0, revision};
       14'd8, 14'd9, 14'd10, 14'd11, 14'd12: begin
         counter_hit   = 1'b1;
         counter_index = 5'(request_addr - 14'd8);
--- /dev/null
+++ b/rtl/revision_bit.sv
@@ -0,0 +1,20 @@
+// One bit of the metal revision, held by a tie cell.
+module revision_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  (* dont_touch *) output logic level
+);
+
+  // Synthesis can fold a tie cell into the logic that reads it, which would leave the read of REVISION
+  // a constant with nothing to change in metal. The cell and its net are therefore kept.
+  if (VALUE) begin : g_high
+    (* dont_touch *) TIEHIx1_ASAP7_75t_R u_tie (
+      .H (level)
+    );
+  end else begin : g_low
+    (* dont_touch *) TIELOx1_ASAP7_75t_R u_tie (
+      .L (level)
+    );
+  end
+
+endmodule
--- /dev/null
+++ b/tb/models/TIEHIx1_ASAP7_75t_R.v
@@ -0,0 +1,7 @@
+// Tie-high cell with the pin of the ASAP7 TIEHIx1 cell.
+module TIEHIx1_ASAP7_75t_R (H);
+  output H;
+
+  assign H = 1'b1;
+
+endmodule
--- /dev/null
+++ b/tb/models/TIELOx1_ASAP7_75t_R.v
@@ -0,0 +1,7 @@
+// Tie-low cell with the pin of the ASAP7 TIELOx1 cell.
+module TIELOx1_ASAP7_75t_R (L);
+  output L;
+
+  assign L = 1'b0;
+
+endmodule
--- a/tb/ocm_tb.f
+++ b/tb/ocm_tb.f
@@ -1,5 +1,6 @@
 rtl/ocm_pkg.sv
 rtl/clock_gate.sv
+rtl/revision_bit.sv
 rtl/sync_2ff.sv
 rtl/reset_sync.sv
 rtl/sram_256x256.sv
@@ -20,6 +21,8 @@
 rtl/ocm_bist.sv
 rtl/ocm.sv
 tb/models/ICGx1_ASAP7_75t_R.v
+tb/models/TIEHIx1_ASAP7_75t_R.v
+tb/models/TIELOx1_ASAP7_75t_R.v
 tb/models/fakeram7_256x256.v
 tb/models/fakeram_256x128.v
 tb/models/fakeram_256x64.v
