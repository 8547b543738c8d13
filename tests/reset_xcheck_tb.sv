`timescale 1ns / 1ps

module reset_xcheck_tb;

  `include "netlist_ports.svh"
  `include "reset_xcheck_probes.svh"

  localparam int CONTROLS = 14;
  localparam int CHECK_CYCLES = 64;

  // clk at 1 GHz and pclk at 250 MHz, not in phase. tck never moves.
  always #0.5 clk = ~clk;
  initial begin
    #0.37;
    forever #2.0 pclk = ~pclk;
  end

  wire [CONTROLS-1:0] controls = {eq0_ready, eq0_ncp_ready, eq1_ready, eq1_ncp_ready, ldpc_rd_ready,
                                  ldpc_pl_ready, ldpc_release_ready, ldpc_cw_valid, ldpc_rd_data_valid,
                                  desc_valid, apb_pready, apb_pslverr, tdo, pt_out_valid};
  string control_names [CONTROLS] = '{"eq0_ready", "eq0_ncp_ready", "eq1_ready", "eq1_ncp_ready",
                                      "ldpc_rd_ready", "ldpc_pl_ready", "ldpc_release_ready", "ldpc_cw_valid",
                                      "ldpc_rd_data_valid", "desc_valid", "apb_pready", "apb_pslverr", "tdo",
                                      "pt_out_valid"};
  // ready and valid outputs of the clk domain, low from the first clk edge in reset
  localparam logic [CONTROLS-1:0] CORE_HANDSHAKE = 14'b11111111110000;

  // Both resets are held for four pclk cycles by default. With two, the APB front end clears
  // req_toggle only after the core has left reset, and the core's copy of it stays unknown.
  int reset_cycles = 16;
  int errors = 0;
  bit [CONTROLS-1:0] reported = '0;
  logic [2:0] pt_history;
  int ready_delay;
  bit trst_asserted;

  task automatic problem(input string text);
    $display("XCHECK FAIL %s", text);
    errors++;
  endtask

  // PASS-THROUGH INPUT
  // pt_in_valid is driven from time 0 with a known pattern. pt_out_valid must follow it by two
  // clk cycles, reset or not.
  always @(negedge clk)
    pt_in_valid <= $urandom_range(0, 1);

  always @(posedge clk)
    pt_history <= {pt_history[1:0], pt_in_valid};

  initial begin
    // RESET WITH TCK STOPPED
    trst_asserted = !$test$plusargs("no_trst");
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    idle_inputs();
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = trst_asserted ? 1'b0 : 1'b1;
    repeat (reset_cycles) @(negedge clk);
    for (int index = 0; index < CONTROLS; index++)
      if (CORE_HANDSHAKE[CONTROLS - 1 - index] && controls[CONTROLS - 1 - index] !== 1'b0)
        problem($sformatf("%s is %b in reset", control_names[index], controls[CONTROLS - 1 - index]));
    @(negedge pclk) presetn = 1'b1;
    @(negedge clk) rst_n = 1'b1;

    // AFTER RESET
    ready_delay = -1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (ready_delay < 0 && ldpc_rd_ready === 1'b1)
        ready_delay = cycle;
      for (int index = 0; index < CONTROLS; index++) begin
        automatic int position = CONTROLS - 1 - index;
        if ($isunknown(controls[position]) && !reported[position]) begin
          problem($sformatf("%s is %b %0d clk cycles after rst_n rose", control_names[index],
                            controls[position], cycle));
          reported[position] = 1'b1;
        end
      end
      if (pt_out_valid !== pt_history[1] && !reported[0]) begin
        problem($sformatf("pt_out_valid is %b, pt_in_valid was %b two cycles before", pt_out_valid, pt_history[1]));
        reported[0] = 1'b1;
      end
    end

    // TEST MODE AND BIST ENABLE
    // Test mode bypasses the reset synchronizer, so the readies would follow rst_n at once.
    if (ready_delay < 0)
      problem($sformatf("ldpc_rd_ready did not rise within %0d clk cycles after rst_n", CHECK_CYCLES));
    else if (ready_delay < 2)
      problem($sformatf("ldpc_rd_ready was low for only %0d clk cycles after rst_n rose, so test mode is on",
                        ready_delay));
    else
      $display("XCHECK ldpc_rd_ready was low for %0d clk cycles after rst_n rose", ready_delay);
    for (int index = 0; index < PROBES; index++) begin
      automatic logic value = probe_value[PROBES - 1 - index];
      if (probe_names[index] inside {"test_mode_q", "bist_enable_q"})
        $display("XCHECK %s is %b", probe_names[index], value);
      if (probe_cleared[PROBES - 1 - index] ? value !== 1'b0 : $isunknown(value))
        problem($sformatf("TAP register %s is %b with trst_n %s and no tck edge", probe_names[index], value,
                          trst_asserted ? "low" : "high"));
    end

    $display("XCHECK %s, %0d problems", errors ? "FAIL" : "PASS", errors);
    $finish;
  end

endmodule
