--- a/tb/ocm_tb.sv
+++ b/tb/ocm_tb.sv
@@ -4,6 +4,7 @@
 
   // CLOCKS AND RESETS
   real clk_period = 1.0;
+  real tck_half = 10.0;
   logic clk = 1'b0;
   logic pclk = 1'b0;
   logic tck = 1'b0;
@@ -27,7 +28,7 @@
   initial begin
     #1.13;
     forever begin
-      #10.0;
+      #(tck_half);
       if (tck_run)
         tck = ~tck;
     end
@@ -1154,13 +1155,17 @@
       "codewords": run_codewords();
       "frames": run_plain("frames");
       "reseq": run_plain("reseq");
-      "reseq_drops": run_plain("reseq_drops");
+      "reseq_drops": run_reseq_drops();
       "apb": run_apb();
       "ldpc": run_ldpc();
       "reset_core": run_reset_core();
       "reset_split": run_reset_split();
       "tap": run_tap();
-      "bist_fault": run_bist_fault();
+      "bist_fault": begin
+        run_bist_fault();
+        run_bist_reset();
+        run_bist_mask();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     pass();
@@ -1832,4 +1837,385 @@
       fail($sformatf("BIST with the seeded macros masked: fail %b", status[24:12]));
   endtask
 
+  // DIRECTED PAYLOAD
+  // These runs build their payload words and expected releases in the bench, so that the frame rate
+  // at the resequencer is exact: one word a cycle on channel 0, profile 0.
+  localparam logic [19:0] FLOW0_SERVICE = 20'h3A5C1;
+  localparam logic [19:0] FLOW1_SERVICE = 20'h0C7E2;
+  localparam int RATE_LENGTHS [3] = '{24, 32, 64};
+
+  function automatic logic [63:0] frame_header(input int length, input logic [19:0] service,
+                                               input logic [15:0] seq_number);
+    logic [51:0] upper;
+    logic [11:0] check;
+    upper = {16'(length), service, seq_number};
+    check = 12'h0;
+    for (int position = 51; position >= 0; position--) begin
+      bit feedback;
+      feedback = check[11] ^ upper[position];
+      check = check << 1;
+      if (feedback)
+        check ^= 12'h80F;
+    end
+    return {upper, check};
+  endfunction
+
+  task automatic directed_clear();
+    beat_total = '{0, 0};
+    ncp_total = '{0, 0};
+    cw_total = '{0, 0};
+    beat_mem0[1] = '0;
+    beat_mem1[1] = '0;
+    pl_total = 0;
+    desc_total = 0;
+    op_total = 0;
+    pl_mem[1] = '0;
+  endtask
+
+  task automatic directed_frame(input int length, input logic [19:0] service, input logic [15:0] seq_number,
+                                input int wait_cycles = 0);
+    for (int word = 0; word < length / 8; word++) begin
+      pl_total++;
+      pl_mem[pl_total] = '0;
+      if (word == 0) begin
+        pl_mem[pl_total][127:112] = 16'(wait_cycles);
+        pl_mem[pl_total][63:0] = frame_header(length, service, seq_number);
+      end else begin
+        pl_mem[pl_total][63:0] = {seq_number, 16'(word), 32'h0};
+      end
+      pl_mem[pl_total][89] = pl_total == 1;
+    end
+  endtask
+
+  task automatic directed_release(input int flow, input int length, input logic [19:0] service,
+                                  input logic [15:0] seq_number, input int skipped);
+    desc_total++;
+    desc_mem[desc_total] = '0;
+    desc_mem[desc_total][68:64] = 5'(flow);
+    desc_mem[desc_total][63:0] = {16'(length), seq_number, service, 4'(flow), 1'b1, 1'b0, 2'b00,
+                                  4'(skipped > 15 ? 15 : skipped)};
+  endtask
+
+  // the last word closes the codeword, then traffic starts
+  task automatic directed_start();
+    pl_mem[pl_total][90] = 1'b1;
+    traffic_reset();
+    @(negedge clk);
+    traffic_on = 1'b1;
+  endtask
+
+  // every word sent, then settle cycles or until the target count of releases
+  task automatic directed_wait(input int target, input int settle);
+    int waited;
+    while (pl_ptr <= pl_total)
+      @(negedge clk);
+    waited = 0;
+    while (desc_seen < target && waited < settle) begin
+      @(negedge clk);
+      waited++;
+    end
+  endtask
+
+  task automatic reseq_counters(output logic [31:0] fifo_drop, output logic [31:0] late_drop,
+                                output logic [31:0] lost);
+    apb_read(FIFO_DROP_ADDR, fifo_drop);
+    apb_read(LATE_DROP_ADDR, late_drop);
+    apb_read(LOST_ADDR, lost);
+  endtask
+
+  // The drop scenario, then the input rate cases, each from a core reset
+  task automatic run_reseq_drops();
+    run_plain("reseq_drops");
+    foreach (RATE_LENGTHS[index]) begin
+      core_reset();
+      run_reseq_chain(RATE_LENGTHS[index], 1'b0);
+    end
+    core_reset();
+    run_reseq_chain(24, 1'b1);
+    core_reset();
+    run_reseq_pool(24);
+    core_reset();
+    run_reseq_pool(32);
+  endtask
+
+  task automatic core_reset();
+    @(negedge clk);
+    rst_n = 1'b0;
+    clk_cycles(5);
+    rst_n = 1'b1;
+    clk_cycles(30);
+  endtask
+
+  // Case A: a late number makes a chain of held entries due while frames keep coming.
+  // With two flows, every frame of flow 0 is followed by one of flow 1, which arrives in order.
+  task automatic run_reseq_chain(input int length, input bit two_flows);
+    int held;
+    int frames;
+    logic [15:0] first;
+    logic [15:0] other_first;
+    logic [31:0] fifo_drop, late_drop, lost;
+    string flows;
+    flows = two_flows ? "interleaved" : "idle";
+    held = length == 24 ? 29 : length == 32 ? 48 : 247;
+    frames = held + 102;
+    first = 16'd4000;
+    other_first = 16'd700;
+    apb_write(RESEQ_WAIT_ADDR, 32'd65535);
+    apb_write(FLOW_ADDR, {12'h800, FLOW0_SERVICE});
+    if (two_flows)
+      apb_write(FLOW_ADDR + 16'd4, {12'h800, FLOW1_SERVICE});
+
+    // E, then E+2 to E+held+1, then E+1, then the rest in order
+    directed_clear();
+    for (int k = 0; k < frames; k++) begin
+      logic [15:0] offset;
+      if (k == 0)
+        offset = 16'd0;
+      else if (k <= held)
+        offset = 16'(k + 1);
+      else if (k == held + 1)
+        offset = 16'd1;
+      else
+        offset = 16'(k);
+      directed_frame(length, FLOW0_SERVICE, first + offset);
+      if (two_flows)
+        directed_frame(length, FLOW1_SERVICE, other_first + 16'(k));
+    end
+    for (int k = 0; k < frames; k++) begin
+      directed_release(0, length, FLOW0_SERVICE, first + 16'(k), 0);
+      if (two_flows)
+        directed_release(1, length, FLOW1_SERVICE, other_first + 16'(k), 0);
+    end
+    directed_start();
+    directed_wait(desc_total, 4000);
+    traffic_on = 1'b0;
+
+    reseq_counters(fifo_drop, late_drop, lost);
+    $display("chain of %0d held, %0d-byte frames, flow 1 %s: %0d of %0d released, FIFO_DROP %0d, LATE_DROP %0d, LOST %0d",
+             held, length, flows, desc_seen, desc_total, fifo_drop, late_drop, lost);
+    if (fifo_drop != 32'h0 || desc_seen != desc_total)
+      fail($sformatf("FIFO_DROP %0d and %0d of %0d frames released, expected no drop", fifo_drop, desc_seen,
+                     desc_total));
+    if (late_drop != 32'h0 || lost != 32'h0)
+      fail($sformatf("LATE_DROP %0d, LOST %0d, expected 0", late_drop, lost));
+  endtask
+
+  // Case B: 64-byte frames E, E+2 to E+512 fill the pool, then a burst of short frames E+1000, E+1002 and on.
+  // Each burst frame must be held, so its flow first skips to the lowest held entry and releases it.
+  // The missing numbers from E+201 to E+1197 then follow, so that everything held is released in order
+  // without waiting for the gap timer.
+  task automatic run_reseq_pool(input int length);
+    logic [15:0] first;
+    logic [31:0] fifo_drop, late_drop, lost;
+    int burst_releases;
+    int refill;
+    first = 16'd9000;
+    apb_write(RESEQ_WAIT_ADDR, 32'd65535);
+    apb_write(FLOW_ADDR, {12'h800, FLOW0_SERVICE});
+
+    directed_clear();
+    for (int k = 0; k <= 256; k++)
+      directed_frame(64, FLOW0_SERVICE, first + 16'(2 * k));
+    for (int k = 0; k < 100; k++)
+      directed_frame(length, FLOW0_SERVICE, first + 16'(1000 + 2 * k), k == 0 ? 100 : 0);
+
+    // E, then E+2 to E+200 by full-pool skips, then every number up to E+1198
+    directed_release(0, 64, FLOW0_SERVICE, first, 0);
+    for (int k = 1; k <= 100; k++)
+      directed_release(0, 64, FLOW0_SERVICE, first + 16'(2 * k), 1);
+    burst_releases = desc_total;
+    for (int number = 201; number <= 1198; number++)
+      directed_release(0, number >= 1000 && number % 2 == 0 ? length : 64, FLOW0_SERVICE, first + 16'(number), 0);
+
+    directed_start();
+    directed_wait(burst_releases + 1, 1000);
+    reseq_counters(fifo_drop, late_drop, lost);
+    $display("full pool, %0d-byte burst: %0d released, FIFO_DROP %0d, LATE_DROP %0d, LOST %0d",
+             length, desc_seen, fifo_drop, late_drop, lost);
+    if (fifo_drop != 32'h0)
+      fail($sformatf("FIFO_DROP %0d of the %0d-byte burst, expected 0", fifo_drop, length));
+    if (desc_seen != burst_releases || late_drop != 32'h0 || lost != 32'd100)
+      fail($sformatf("after the burst: %0d released, LATE_DROP %0d, LOST %0d, expected %0d, 0, 100",
+                     desc_seen, late_drop, lost, burst_releases));
+
+    // the missing numbers, in a codeword of their own
+    refill = pl_total + 1;
+    for (int number = 201; number < 1198; number++)
+      if (number % 2 == 1 || (number > 512 && number < 1000))
+        directed_frame(64, FLOW0_SERVICE, first + 16'(number));
+    pl_mem[refill][89] = 1'b1;
+    pl_mem[pl_total][90] = 1'b1;
+    directed_wait(desc_total, 1000);
+    traffic_on = 1'b0;
+    reseq_counters(fifo_drop, late_drop, lost);
+    $display("after the missing numbers: %0d of %0d released, FIFO_DROP %0d, LATE_DROP %0d, LOST %0d",
+             desc_seen, desc_total, fifo_drop, late_drop, lost);
+    if (desc_seen != desc_total || fifo_drop != 32'h0 || late_drop != 32'h0 || lost != 32'h0)
+      fail($sformatf("after the missing numbers: %0d of %0d released, FIFO_DROP %0d, LATE_DROP %0d, LOST %0d",
+                     desc_seen, desc_total, fifo_drop, late_drop, lost));
+    if (lost_seen != 100)
+      fail($sformatf("skipped fields add up to %0d, expected 100", lost_seen));
+  endtask
+
+  // BIST STATUS ACROSS A CORE RESET
+  localparam real RESET_PULSE_NS = 20.0;
+  // capture offsets after rst_n falls, in ns at a tck of 20 ns and scaled with the period: the two
+  // synchronizer cycles in which done is still seen, and one after them
+  localparam real RESET_OFFSETS [4] = '{12.0, 2.0, 30.0, 70.0};
+
+  // Macro 2 of the every-macro seeding of the bist_fault run, and its lower stuck word
+  task automatic bist_fault_site(output int macro, output int address);
+    int address2;
+    macro = 2;
+    if (!$test$plusargs("ram_fault_every") || !$value$plusargs("ram_fault_addr=%d", address))
+      fail("run needs +ram_fault_every and +ram_fault_addr");
+    address = (address + macro) % 256;
+    if ($value$plusargs("ram_fault_addr2=%d", address2) && (address2 + macro) % 256 < address)
+      address = (address2 + macro) % 256;
+  endtask
+
+  // A BIST_STATUS scan from Run-Test/Idle, with rst_n pulsed low so that it falls offset ns before
+  // the rising tck edge in Capture-DR. Idle cycles go first when the offset is longer than the scan's lead-in.
+  task automatic status_across_reset(input real offset, output logic [26:0] status);
+    real period;
+    realtime capture_at;
+    int idle;
+    logic [63:0] captured;
+    period = 2.0 * tck_half;
+    idle = 0;
+    while (period * (idle + 3) < offset + 1.0)
+      idle++;
+    @(posedge tck);
+    capture_at = $realtime + period * (idle + 3);
+    fork
+      begin
+        #(capture_at - offset - $realtime);
+        rst_n = 1'b0;
+        #(RESET_PULSE_NS);
+        rst_n = 1'b1;
+      end
+    join_none
+    tap_idle(idle);
+    tap_data(27, 64'h0, captured);
+    status = captured[26:0];
+  endtask
+
+  // status capture at every offset up to four tck periods, at tck periods of 20 and 28 ns
+  task automatic run_bist_reset();
+    logic [26:0] status;
+    logic [26:0] result;
+    logic [12:0] mask;
+    int macro;
+    int address;
+    int whole;
+    int cleared;
+    real period;
+    real offset;
+    bist_fault_site(macro, address);
+    mask = 13'(1 << macro);
+    result = {1'b0, 1'b1, mask, 4'(macro), 8'(address)};
+    tap_idle(2);
+
+    for (int k = 0; k < 2; k++) begin
+      period = k == 0 ? 20.0 : 28.0;
+      tck_half = period / 2.0;
+      whole = 0;
+      cleared = 0;
+      foreach (RESET_OFFSETS[step]) begin
+        offset = RESET_OFFSETS[step] * period / 20.0;
+        bist_start(mask, status);
+        if (status !== result)
+          fail($sformatf("BIST with mask %b: status %h, expected %h", mask, status, result));
+        repeat (2)
+          @(posedge tck);
+
+        status_across_reset(offset, status);
+        if (status === result)
+          whole++;
+        else if (status === 27'h0)
+          cleared++;
+        else
+          fail($sformatf("capture %0.1f ns after rst_n falls (tck %0.0f ns): done %b fail %b first macro %0d address %0d, expected %h or 0",
+                         offset, period, status[25], status[24:12], status[11:8], status[7:0], result));
+        if (offset >= 3.0 * period + 4.0 && status !== 27'h0)
+          fail($sformatf("capture %0.1f ns after rst_n falls (tck %0.0f ns): status %h, expected 0", offset, period, status));
+        bist_status(status);
+        if (status !== 27'h0)
+          fail($sformatf("status %h in the scan after the reset (capture at %0.1f ns, tck %0.0f ns)", status, offset, period));
+      end
+      $display("tck %0.0f ns: %0d captures read the whole status, %0d read 0", period, whole, cleared);
+    end
+    tck_half = 10.0;
+  endtask
+
+  // BIST MASK CHANGED DURING A RUN
+  // Starts a run with one mask and writes another with enable still set while the run is in progress.
+  task automatic bist_mask_change(input logic [12:0] mask, input logic [12:0] new_mask, output logic [26:0] status);
+    logic [63:0] captured;
+    logic [26:0] later;
+    int polls;
+    tap_instruction(4'b0011);
+    tap_data(14, {50'h0, 1'b0, mask}, captured);
+    tap_data(14, {50'h0, 1'b1, mask}, captured);
+    tap_data(14, {50'h0, 1'b1, new_mask}, captured);
+    if (captured[13:0] !== {1'b1, mask})
+      fail($sformatf("BIST_CTRL captured %h during the run, expected %h", captured[13:0], {1'b1, mask}));
+    tap_instruction(4'b0100);
+    bist_status(status);
+    if (status[26] !== 1'b1 || status[25] !== 1'b0)
+      fail($sformatf("BIST not running after the mask change, status %h", status));
+    polls = 0;
+    while (status[25] !== 1'b1) begin
+      bist_status(status);
+      polls++;
+      if (polls > 200)
+        fail("BIST never done");
+    end
+
+    // the new mask reads back, and the same write again starts nothing
+    tap_instruction(4'b0011);
+    tap_data(14, {50'h0, 1'b1, new_mask}, captured);
+    if (captured[13:0] !== {1'b1, new_mask})
+      fail($sformatf("BIST_CTRL reads %h after the run, expected %h", captured[13:0], {1'b1, new_mask}));
+    tap_instruction(4'b0100);
+    bist_status(later);
+    if (later !== status)
+      fail($sformatf("status %h after the BIST_CTRL read back, %h before", later, status));
+  endtask
+
+  task automatic run_bist_mask();
+    logic [26:0] status;
+    logic [12:0] faulty;
+    logic [12:0] without;
+    int macro;
+    int address;
+    bist_fault_site(macro, address);
+    faulty = 13'(1 << macro);
+    without = 13'h0;
+    tap_idle(2);
+
+    // widened to the faulty macro during the run
+    bist_mask_change(without, faulty, status);
+    if (status[24:12] !== 13'h0)
+      fail($sformatf("mask %b widened to %b during the run: fail %b first macro %0d address %0d, expected no fail",
+                     without, faulty, status[24:12], status[11:8], status[7:0]));
+
+    // the next run takes the new mask
+    bist_start(faulty, status);
+    if (status[24:12] !== faulty || int'(status[11:8]) != macro || int'(status[7:0]) != address)
+      fail($sformatf("run with mask %b: fail %b first macro %0d address %0d", faulty, status[24:12],
+                     status[11:8], status[7:0]));
+
+    // narrowed to leave the faulty macro out during the run
+    bist_mask_change(faulty, without, status);
+    if (status[24:12] !== faulty || int'(status[11:8]) != macro || int'(status[7:0]) != address)
+      fail($sformatf("mask %b narrowed to %b during the run: fail %b first macro %0d address %0d, expected fail %b macro %0d address %0d",
+                     faulty, without, status[24:12], status[11:8], status[7:0], faulty, macro, address));
+
+    // and the run after it leaves it out
+    bist_start(without, status);
+    if (status[24:12] !== 13'h0)
+      fail($sformatf("run with mask %b: fail %b", without, status[24:12]));
+  endtask
+
 endmodule
