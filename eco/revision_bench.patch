--- a/tb/ocm_tb.sv
+++ b/tb/ocm_tb.sv
@@ -112,6 +112,7 @@
   localparam logic [15:0] PROFILE_IN_USE_ADDR = 16'h000C;
   localparam logic [15:0] RESEQ_WAIT_ADDR = 16'h0010;
   localparam logic [15:0] HALF_STATE_ADDR = 16'h0014;
+  localparam logic [15:0] REVISION_ADDR = 16'h0018;
   localparam logic [15:0] RD_UNOWNED_ADDR = 16'h0060;
   localparam logic [15:0] RELEASE_UNOWNED_ADDR = 16'h0064;
   localparam logic [15:0] HEADER_ERROR_ADDR = 16'h0068;
@@ -119,13 +120,14 @@
   localparam logic [15:0] LATE_DROP_ADDR = 16'h0074;
   localparam logic [15:0] LOST_ADDR = 16'h0078;
   localparam logic [15:0] FLOW_ADDR = 16'h0080;
-  localparam logic [31:0] ID_VALUE = 32'h4F434D12;
+  localparam logic [31:0] ID_VALUE = 32'h4F434D13;
   localparam logic [31:0] IDCODE_VALUE = 32'h10C3D001;
 
   // RUN CONTROL
   string test_name;
   longint unsigned cycle = 0;
   longint unsigned watchdog_limit = 400000;
+  int revision = 0;               // metal revision that REVISION must read
   bit finished = 1'b0;
 
   task automatic fail(input string reason);
@@ -1132,7 +1134,10 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     void'($value$plusargs("watchdog=%d", watchdog_limit));
-    $display("test %s, clk period %0.3f ns", test_name, clk_period);
+    void'($value$plusargs("revision=%d", revision));
+    $display("test %s, clk period %0.3f ns, metal revision %0d", test_name, clk_period, revision);
+    if (revision < 0 || revision > 255)
+      fail($sformatf("metal revision %0d does not fit REVISION", revision));
 
     // all three resets together at power-up
     #20;
@@ -1225,6 +1230,13 @@
 
     // reset values
     apb_check(ID_ADDR, ID_VALUE);
+    apb_check(REVISION_ADDR, 32'(revision));
+
+    // A write to REVISION is taken without an error. The reset values read after it show that it
+    // reached no other register.
+    apb_write(REVISION_ADDR, ~32'(revision));
+    apb_check(REVISION_ADDR, 32'(revision));
+    apb_check(REVISION_ADDR | 16'h3, 32'(revision));
     apb_check(CTRL_ADDR, 32'h0);
     apb_check(PROFILE_ENABLE_ADDR, 32'h0);
     apb_check(PROFILE_IN_USE_ADDR, 32'h0);
@@ -1262,8 +1274,8 @@
       apb_write(FLOW_ADDR + 16'(4 * flow), 32'h0);
 
     // unmapped addresses
-    apb_check(16'h0018, 32'h0, 32'h0, 1'b1);
-    apb_write(16'h0018, 32'h1, 1'b1);
+    apb_check(16'h001C, 32'h0, 32'h0, 1'b1);
+    apb_write(16'h001C, 32'h1, 1'b1);
     apb_check(16'h003C, 32'h0, 32'h0, 1'b1);
     apb_check(16'h005C, 32'h0, 32'h0, 1'b1);
     apb_check(16'h007C, 32'h0, 32'h0, 1'b1);
@@ -1303,6 +1315,7 @@
 
     // traffic with table and flow accesses during it
     run_scenario("apb");
+    apb_check(REVISION_ADDR, 32'(revision));
   endtask
 
   task automatic manual_read(input int channel, input int half, input int row, input bit expect_error,
