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
  int cycle = 0;
  int fifo_drops = 0;
  int late_drops = 0;
  int lost = 0;
  int ready_pct = 100;
  int sent = 0;
  int released = 0;
  int most_outstanding = 0;
  int offered = -1;

  // Frames sent and neither dropped nor released bound the pool's entries from above, since they also
  // count the FIFO, the arrival register and the output queue.
  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (evt_fifo_drop)
        $fdisplay(out, "fifo_drop tag %0d", offered);
      offered = frame_valid ? int'(frame_length) : -1;
      fifo_drops += int'(evt_fifo_drop);
      late_drops += int'(evt_late_drop);
      if (evt_lost_valid)
        lost += int'(evt_lost_count);
      if (desc_valid && desc_ready) begin
        released++;
        $fdisplay(out, "release flow %0d sequenced %0d seq %0d skipped %0d sid %0d tag %0d",
                  desc_data[11:8], desc_data[7], desc_data[47:32], desc_data[3:0], desc_data[31:12], desc_data[63:48]);
      end
      if (sent - fifo_drops - late_drops - released > most_outstanding)
        most_outstanding = sent - fifo_drops - late_drops - released;
    end
  end

  always @(negedge clk)
    desc_ready = ($urandom_range(99) < ready_pct);

  // STIMULUS
  int tag = 0;

  task automatic send(input int flow, input int seq, input int gap, input int channel = 0, input int profile = 0);
    @(negedge clk);
    frame_valid = 1'b1;
    frame_seq = 16'(seq);
    frame_sid = flow < 4 ? 20'(flow + 1) : 20'hFFFFF;
    frame_channel = 1'(channel);
    frame_profile = 2'(profile);
    frame_length = 16'(tag);
    $fdisplay(out, "send cycle %0d flow %0d seq %0d channel %0d tag %0d", cycle, flow, seq & 16'hFFFF, channel, tag);
    tag++;
    sent++;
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

  // Each flow's numbers travel two channels (lanes) in order, except that a channel can let its second
  // number overtake its first, as a frame of the other profile does. The overtaken number is sent once
  // every lower number has been, so it is then the flow's next number and no number is ever lost.
  int window = 8;          // numbers of a flow on their way
  int swap_pct = 25;       // a channel's second number overtakes its first
  int burst_pct = 50;      // the next frame is of the same flow
  int copy_pct = 10;       // a copy of a number sent, or a late number
  int jitter = 3;          // a frame every gap to gap + jitter cycles

  int lane [8][$];
  bit overtaken [8];
  int next [4];
  int traffic_state;

  // Drawn apart from desc_ready, so the traffic is the same at every rate
  function automatic int pick(input int low, input int high);
    return low + int'({1'b0, 31'($random(traffic_state))} % (high - low + 1));
  endfunction

  function automatic int lowest(input int flow);
    int result = next[flow];
    for (int channel = 0; channel < 2; channel++)
      if (lane[2 * flow + channel].size() != 0 && lane[2 * flow + channel][0] < result)
        result = lane[2 * flow + channel][0];
    return result;
  endfunction

  function automatic bit can_send(input int flow, input int channel);
    int index = 2 * flow + channel;
    return lane[index].size() != 0 && (!overtaken[index] || lane[index][0] == lowest(flow));
  endfunction

  // A copy stored on a channel becomes its list's tail, so it must stay below every number still to come
  // on that channel other than an overtaken one.
  function automatic bit copy_fits(input int flow, input int channel, input int seq);
    int index = 2 * flow + channel;
    int first = overtaken[index] ? 1 : 0;
    return lane[index].size() <= first || seq < lane[index][first];
  endfunction

  function automatic bit on_the_way(input int flow, input int seq);
    for (int channel = 0; channel < 2; channel++)
      foreach (lane[2 * flow + channel][k])
        if (lane[2 * flow + channel][k] == seq)
          return 1'b1;
    return 1'b0;
  endfunction

  task automatic send_original(input int flow, input int gap, input bit in_order);
    int channel;
    int index;
    int seq;
    int profile = 0;

    channel = pick(0, 1);
    if (!can_send(flow, channel) || (in_order && lane[2 * flow + channel][0] != lowest(flow)))
      channel = 1 - channel;
    index = 2 * flow + channel;
    if (!in_order && !overtaken[index] && lane[index].size() > 1 && pick(0, 99) < swap_pct) begin
      seq = lane[index][1];
      lane[index].delete(1);
      overtaken[index] = 1'b1;
      profile = 1;
    end else begin
      seq = lane[index].pop_front();
      overtaken[index] = 1'b0;
    end
    send(flow, seq & 16'hFFFF, gap, channel, profile);
  endtask

  task automatic channel_case(input int frames, input int gap);
    bit started [4];
    int flow = 0;

    for (int f = 0; f < 4; f++)
      next[f] = pick(0, 65535);
    for (int i = 0; i < frames; i++) begin
      int gap_now;

      gap_now = pick(gap, gap + jitter);
      if (i == 0 || pick(0, 99) >= burst_pct)
        flow = pick(0, 4);
      if (flow == 4) begin
        send(4, pick(0, 65535), gap_now, pick(0, 1));
        continue;
      end

      // Lanes refilled to the window
      while (next[flow] - lowest(flow) < window) begin
        lane[2 * flow + pick(0, 1)].push_back(next[flow]);
        next[flow]++;
      end

      // Copies and late numbers
      if (started[flow] && pick(0, 99) < copy_pct) begin
        int low;
        int seq;
        int channel;

        low = lowest(flow);
        seq = pick(low - 4, next[flow] - 1);
        channel = pick(0, 1);
        if (!copy_fits(flow, channel, seq))
          channel = 1 - channel;
        if ((on_the_way(flow, seq) && seq != low) || !copy_fits(flow, channel, seq))
          seq = low - pick(1, 4);
        send(flow, seq & 16'hFFFF, gap_now, channel);
        continue;
      end

      send_original(flow, gap_now, !started[flow]);
      started[flow] = 1'b1;
    end

    // Numbers still on their way, in order
    for (int f = 0; f < 4; f++)
      while (lowest(f) != next[f])
        send_original(f, pick(gap, gap + jitter), 1'b1);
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
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("swap=%d", swap_pct));
    void'($value$plusargs("burst=%d", burst_pct));
    void'($value$plusargs("copy=%d", copy_pct));
    void'($value$plusargs("jitter=%d", jitter));
    void'($urandom(seed));
    traffic_state = seed;
    out = $fopen(file, "w");
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);
    case (name)
      "chain": chain_case(gap);
      "full_pool": full_pool_case(gap);
      "random": random_case(frames, gap);
      "channels": channel_case(frames, gap);
      default: $fatal(1, "unknown case %s", name);
    endcase
    ready_pct = 100;
    repeat (settle) @(negedge clk);
    $fdisplay(out, "outstanding most %0d", most_outstanding);
    $fdisplay(out, "end fifo_drops %0d late_drops %0d lost %0d", fifo_drops, late_drops, lost);
    $fclose(out);
    $finish;
  end
endmodule
