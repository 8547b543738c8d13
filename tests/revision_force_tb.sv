`timescale 1ns / 1ps

// The fakeram models take their macro number from their instance path, so no name in this
// testbench may contain "buf", "table", "ch1" or "reseq".
module revision_force_tb;

  `include "netlist_ports.svh"

  // TIE FORCES FROM revision_force.py
  `include "revision_ties.svh"

  localparam logic [15:0] REVISION_ADDR = 16'h0018;
  localparam int MAX_WAITS = 1000;

  always #0.5 clk = ~clk;
  initial begin
    #0.37;
    forever #2.0 pclk = ~pclk;
  end
  initial begin
    #1.13;
    forever #10.0 tck = ~tck;
  end

  // APB READ
  task automatic apb_read(input logic [15:0] address, input string label);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < MAX_WAITS);
    $display("REVISION %s data %h pslverr %b pready %b waits %0d", label, apb_prdata, apb_pslverr, apb_pready,
             waits);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    // RESET
    idle_inputs();
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (6) @(negedge pclk);
    trst_n = 1'b1;
    presetn = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // EACH TIE FORCED IN TURN
    apb_read(REVISION_ADDR, "none");
    for (int number = 0; number < TIES; number++) begin
      force_tie(number);
      repeat (2) @(negedge clk);
      apb_read(REVISION_ADDR, $sformatf("tie%0d", number));
      release_tie(number);
      repeat (2) @(negedge clk);
    end
    apb_read(REVISION_ADDR, "released");
    $display("REVISION done");
    $finish;
  end

endmodule
