// Resequencer alone, driven at its frame input, with every release and event written to a file.
module reseq_compare_tb;
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  logic              frame_valid = 1'b0;
  logic [15:0]       frame_length = '0;
  logic [19:0]       frame_sid = '0;
  logic [15:0]       frame_seq = '0;
  logic              frame_channel = 1'b0;
  logic [1:0]        frame_profile = '0;
  logic [15:0]       cfg_wait = 16'hFFFF;
  logic [15:0]       cfg_flow_enable = 16'h000F;
  logic [16*20-1:0]  cfg_flow_sid = '0;
  logic [15:0]       flow_busy;
  logic              desc_valid;
  logic              desc_ready = 1'b1;
  logic [63:0]       desc_data;
  logic              evt_fifo_drop;
  logic              evt_late_drop;
  logic              evt_lost_valid;
  logic [15:0]       evt_lost_count;
  logic              bist_fail;
  logic [7:0]        bist_fail_addr;

  ocm_reseq dut (
    .clk, .rst, .scan_en (1'b0),
    .frame_valid, .frame_length, .frame_sid, .frame_seq, .frame_channel, .frame_profile,
    .cfg_wait, .cfg_flow_enable, .cfg_flow_sid, .cfg_flow_written (16'd0), .flow_busy,
    .desc_valid, .desc_ready, .desc_data,
    .evt_fifo_drop, .evt_late_drop, .evt_lost_valid, .evt_lost_count,
    .bist_mode (1'b0), .bist_clear (1'b0), .bist_valid (1'b0), .bist_write (1'b0), .bist_addr (8'd0),
    .bist_data (1'b0), .bist_compare (1'b0), .bist_fail, .bist_fail_addr
  );

  // RECORD
  int out;
  int fifo_drops = 0;
  int late_drops = 0;
  int lost = 0;
  int ready_pct = 100;

  always @(posedge clk) begin
    if (!rst) begin
      fifo_drops += int'(evt_fifo_drop);
      late_drops += int'(evt_late_drop);
      if (evt_lost_valid)
        lost += int'(evt_lost_count);
      if (desc_valid && desc_ready)
        $fdisplay(out, "release flow %0d sequenced %0d seq %0d skipped %0d sid %0d tag %0d",
                  desc_data[11:8], desc_data[7], desc_data[47:32], desc_data[3:0], desc_data[31:12], desc_data[63:48]);
    end
  end

  always @(negedge clk)
    desc_ready = ($urandom_range(99) < ready_pct);

  // STIMULUS
  int tag = 0;

  task automatic send(input int flow, input int seq, input int gap, input int channel = 0);
    @(negedge clk);
    frame_valid = 1'b1;
    frame_seq = 16'(seq);
    frame_sid = flow < 4 ? 20'(flow + 1) : 20'hFFFFF;
    frame_channel = 1'(channel);
    frame_length = 16'(tag++);
    @(negedge clk);
    frame_valid = 1'b0;
    repeat (gap - 2) @(negedge clk);
  endtask

  // A chain of 29 held entries that one late number makes due, then 100 in order, one frame every gap cycles
  task automatic chain_case(input int gap);
    int first = 100;
    send(0, first, gap);
    for (int k = 2; k <= 30; k++)
      send(0, first + k, gap);
    send(0, first + 1, gap);
    for (int k = 31; k <= 130; k++)
      send(0, first + k, gap);
  endtask

  // 256 held entries with a gap below each fill the pool, then 100 arrivals ahead of all of them
  task automatic full_pool_case(input int gap);
    int first = 100;
    send(0, first, 8);
    for (int k = 2; k <= 512; k += 2)
      send(0, first + k, 8);
    repeat (50) @(negedge clk);
    for (int k = 0; k < 100; k++)
      send(0, first + 1000 + 2 * k, gap);
  endtask

  // Four flows and unsequenced frames on both channels: in order, ahead, copies and late numbers
  task automatic random_case(input int frames, input int gap);
    int expected [4];
    for (int flow = 0; flow < 4; flow++)
      expected[flow] = $urandom_range(65535);
    for (int i = 0; i < frames; i++) begin
      int flow;
      int draw;
      int seq;
      flow = $urandom_range(4);
      draw = $urandom_range(99);
      seq = $urandom_range(65535);
      if (flow < 4) begin
        if (draw < 50)
          seq = expected[flow];
        else if (draw < 70)
          seq = expected[flow] + $urandom_range(1, 6);
        else if (draw < 85)
          seq = expected[flow] - $urandom_range(0, 4);
        else
          seq = expected[flow] + $urandom_range(1, 3);
        if (draw < 70)
          expected[flow] = (seq + 1) & 16'hFFFF;
      end
      send(flow, seq & 16'hFFFF, $urandom_range(gap, gap + 3), $urandom_range(1));
    end
  endtask

  string name;
  string file;
  int seed = 1;
  int gap = 3;
  int frames = 3000;
  int settle = 300000;

  initial begin
    for (int flow = 0; flow < 4; flow++)
      cfg_flow_sid[20*flow +: 20] = 20'(flow + 1);
    if (!$value$plusargs("case=%s", name))
      $fatal(1, "no +case");
    if (!$value$plusargs("out=%s", file))
      $fatal(1, "no +out");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("wait=%d", cfg_wait));
    void'($value$plusargs("ready=%d", ready_pct));
    void'($value$plusargs("settle=%d", settle));
    void'($urandom(seed));
    out = $fopen(file, "w");
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);
    case (name)
      "chain": chain_case(gap);
      "full_pool": full_pool_case(gap);
      "random": random_case(frames, gap);
      default: $fatal(1, "unknown case %s", name);
    endcase
    ready_pct = 100;
    repeat (settle) @(negedge clk);
    $fdisplay(out, "end fifo_drops %0d late_drops %0d lost %0d", fifo_drops, late_drops, lost);
    $fclose(out);
    $finish;
  end
endmodule
