`timescale 1ns / 1ps

// The fakeram models take their macro number from their instance path, so no name in this
// testbench may contain "buf", "table", "ch1" or "reseq".
module bist_netlist_tb;

  `include "netlist_ports.svh"

  localparam int MAX_POLLS = 200;

  // clk at 1 GHz, pclk at 250 MHz and tck at 50 MHz, none of them in phase
  always #0.5 clk = ~clk;
  initial begin
    #0.37;
    forever #2.0 pclk = ~pclk;
  end
  initial begin
    #1.13;
    forever #10.0 tck = ~tck;
  end

  logic [3:0] captured;
  logic [63:0] shifted;
  logic [26:0] status;
  int polls;

  initial begin
    // RESET
    idle_inputs();
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #20.0 trst_n = 1'b1;
    @(negedge pclk) presetn = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    repeat (20) @(posedge clk);
    tap_reset_to_idle();

    // START
    tap_instruction(4'b0011, captured);
    $display("BIST capture_ir %b", captured);
    tap_shift(1'b0, 14, {50'd0, 1'b1, 13'h1FFF}, shifted);
    $display("BIST control before start %b", shifted[13:0]);

    // WAIT FOR DONE
    tap_instruction(4'b0100, captured);
    polls = 0;
    do begin
      tap_shift(1'b0, 27, 64'd0, shifted);
      status = shifted[26:0];
      if (polls == 0)
        $display("BIST first status running %b done %b", status[26], status[25]);
      polls++;
    end while (status[25] !== 1'b1 && polls < MAX_POLLS);

    $display("BIST status running %b done %b fail %b first_macro %0d first_address %0d polls %0d time %0t",
             status[26], status[25], status[24:12], status[11:8], status[7:0], polls, $time);
    $finish;
  end

endmodule
