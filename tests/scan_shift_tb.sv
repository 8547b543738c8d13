`timescale 1ns / 1ps

module scan_shift_tb;

  `include "netlist_ports.svh"
  `include "scan_shift_probes.svh"

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  // clk and pclk in phase at 250 MHz, tck at 50 MHz
  always #2.0 clk = ~clk;
  always #2.0 pclk = ~pclk;
  initial begin
    #1.0;
    forever #10.0 tck = ~tck;
  end

  // PATTERNS
  // Each chain gets its own pseudo-random stream, so a chain fed from another one cannot match.
  bit   pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Returns the shift count after which the chain's pattern appears at scan_out, or 0.
  function automatic int find_delay(int chain, int cycles, output bit inverted);
    for (int delay = 1; delay < cycles - 64; delay++) begin
      bit plain = 1'b1;
      bit complement = 1'b1;
      for (int k = delay; k < cycles && (plain || complement); k++) begin
        if (observed[chain][k] !== pattern[chain][k - delay])
          plain = 1'b0;
        if (observed[chain][k] !== !pattern[chain][k - delay])
          complement = 1'b0;
      end
      if (plain || complement) begin
        inverted = complement;
        return delay;
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  int cycles;
  string dump_file;
  int dump_cycles;
  logic [3:0] captured;
  bit [31:0] state;
  int delay;
  bit inverted;

  // ACTIVITY DUMP
  // The nets of the flat netlist alone, without the cells' insides, over the last dump_cycles
  // rising edges of the run.
  task automatic start_dump();
    $display("SCAN dump from %0.3f ns", $realtime);
    $dumpfile(dump_file);
    $dumpvars(1, dut);
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES)
      $fatal(1, "scan shift: +cycles=<N> up to %0d is needed", MAX_CYCLES);
    if ($value$plusargs("dump=%s", dump_file) &&
        (!$value$plusargs("dump_cycles=%d", dump_cycles) || dump_cycles < 1 || dump_cycles >= cycles))
      $fatal(1, "scan shift: +dump=<file> needs +dump_cycles=<N> below +cycles");
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E3779B9 ^ (chain * 32'h01000193 + 1);
      for (int k = 0; k < cycles; k++) begin
        state = next_state(state);
        pattern[chain][k] = state[0];
      end
    end

    // TEST MODE
    // rst_n and presetn stay inactive throughout.
    idle_inputs();
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    #5.0 trst_n = 1'b0;
    #30.0 trst_n = 1'b1;
    tap_reset_to_idle();
    tap_instruction(4'b0010, captured);
    $display("SCAN capture_ir %b", captured);

    // SHIFT
    // Inputs change on the falling edge of clk, and scan_out is sampled there, before the
    // rising edge that shifts the next bit.
    @(negedge clk);
    scan_en = 1'b1;
    $display("SCAN test_mode %b", test_mode_probe);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      if (dump_file != "" && k == cycles - dump_cycles - 1)
        start_dump();
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][k] = scan_out[chain];
        scan_in[chain] = pattern[chain][k];
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = find_delay(chain, cycles, inverted);
      if (delay == 0)
        $display("SCAN chain %0d lost", chain);
      else
        $display("SCAN chain %0d length %0d %s", chain, delay, inverted ? "inverted" : "plain");
    end
    if (dump_file != "")
      $display("SCAN dump to %0.3f ns", $realtime);
    $finish;
  end

endmodule
