// Self-checking testbench of the cluster
`timescale 1ns/1ps

module mdd_tb;
  import mdd_ref_pkg::*;

  localparam int FEEDS = 8;
  localparam int LINKS = 2;
  localparam int CREDIT_DEPTH = 8;
  localparam int CREDIT_DELAY = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam real MAC_PERIOD = 2.56;
  localparam real RING_PERIOD = 10.0;
  localparam logic [63:0] TIME_OFFSET = 64'h0000_5A5A_0000_0000;

  class tb_packet;
    byte_q_t data;
    int beats;
    bit user;
    int gap;
    int tag;
    logic [31:0] noise;

    function new(input byte_q_t bytes, input bit user_last, input int idle, input logic [31:0] seed);
      data = bytes;
      user = user_last;
      gap = idle;
      noise = seed;
      tag = 0;
      beats = (data.size() + 7) / 8;
      if (beats == 0) begin
        beats = 1;
      end
    endfunction
  endclass

  class ring_request;
    logic [7:0] hop;
    logic [1:0] op;
    logic broadcast;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit fetching;
    bit done;
    int fetch_tries;
    realtime sent_at;
    int sends;
    int send_limit;
    bit abandoned;
    logic [7:0] returned_opcode;
  endclass

  // Clocks
  real core_period = 0.853333;
  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("clk_core period %f ns", core_period);
    end
    #0.11;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.37;
    forever #(MAC_PERIOD / 2.0) clk_mac = ~clk_mac;
  end

  initial begin
    #1.93;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // Design
  logic rst_core_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [7:0] rx_tvalid = '0;
  logic [511:0] rx_tdata = '0;
  logic [63:0] rx_tkeep = '0;
  logic [7:0] rx_tlast = '0;
  logic [7:0] rx_tuser = '0;
  logic [7:0] rx_tready;
  logic [63:0] time_now = TIME_OFFSET;
  logic rec0_valid;
  logic [255:0] rec0_data;
  logic rec0_credit = 1'b0;
  logic rec1_valid;
  logic [255:0] rec1_data;
  logic rec1_credit = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  mdd_cluster dut (
    .clk_core(clk_core),
    .clk_mac(clk_mac),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_mac_n(rst_mac_n),
    .rst_ring_n(rst_ring_n),
    .rx_tvalid(rx_tvalid),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tuser(rx_tuser),
    .rx_tready(rx_tready),
    .time_now(time_now),
    .rec0_valid(rec0_valid),
    .rec0_data(rec0_data),
    .rec0_credit(rec0_credit),
    .rec1_valid(rec1_valid),
    .rec1_data(rec1_data),
    .rec1_credit(rec1_credit),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  logic [31:0] random_state = 32'h1234_5678;
  bit started = 1'b0;
  bit monitor_on = 1'b0;
  longint core_cycles = 0;
  int core_resets = 0;

  // The replay counters' values at the last mark_replays; a core reset
  // clears the counters
  logic [31:0] replay_base[FEEDS] = '{default: '0};
  always @(negedge rst_core_n) begin
    foreach (replay_base[i]) begin
      replay_base[i] = '0;
    end
  end

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  bit failed = 1'b0;

  task automatic fail(input string text);
    if (failed) begin
      return;
    end
    failed = 1'b1;
    $display("ERROR %s (test %s, %0.3f ns, core cycle %0d)", text, test_name, $realtime,
             core_cycles);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Reference model and scoreboard
  mdd_ref_decoder model[FEEDS];
  logic [31:0] descriptor_words[256];
  ref_record_t expected[FEEDS][$];
  logic [63:0] first_beat_time[FEEDS][$];
  logic [63:0] packet_stamp[FEEDS];
  logic [63:0] feed_last_stamp[FEEDS];
  longint stamp_delay_max = 0;
  bit in_packet[FEEDS];
  int records_seen[FEEDS];
  int errors_seen[FEEDS];
  int packets_seen[FEEDS];
  int link_records[LINKS];
  longint message_times[FEEDS][$];
  tb_packet decoded[FEEDS][$];
  int total_records = 0;
  int total_errors = 0;
  int total_packets = 0;
  bit record_times = 1'b0;

  // Order of records on the links, kept while a test asks for it
  bit log_records = 1'b0;
  int logged_feed[$];
  logic [63:0] logged_stamp[$];

  // Quiet window of a core reset: no beat, record or ring access is taken
  realtime quiet_from = -1.0;
  realtime quiet_to = -1.0;

  // Ingress drivers
  tb_packet send_queue[FEEDS][$];
  tb_packet current[FEEDS];
  int beat_index[FEEDS];
  int gap_left[FEEDS];
  bit open[FEEDS];
  bit cut[FEEDS];
  int beats_taken[FEEDS];

  initial begin
    for (int f = 0; f < FEEDS; f++) begin
      model[f] = new();
      current[f] = null;
      beat_index[f] = 0;
      gap_left[f] = 0;
      open[f] = 1'b0;
      cut[f] = 1'b0;
      in_packet[f] = 1'b0;
      feed_last_stamp[f] = '0;
      records_seen[f] = 0;
      errors_seen[f] = 0;
      packets_seen[f] = 0;
      beats_taken[f] = 0;
    end
    foreach (descriptor_words[i]) begin
      descriptor_words[i] = 'x;
    end
  end

  function automatic bit in_quiet(input realtime at);
    return started && at > quiet_from && at < quiet_to;
  endfunction

  task automatic beat_taken(input int f);
    ref_record_t records[$];
    if (current[f] == null) begin
      fail($sformatf("feed %0d: beat taken while none was offered", f));
    end
    if (in_quiet($realtime)) begin
      fail($sformatf("feed %0d: beat taken during core reset or sweep", f));
    end
    beats_taken[f]++;
    if (beat_index[f] == 0 && !cut[f]) begin
      first_beat_time[f].push_back(time_now);
      open[f] = 1'b1;
    end
    if (beat_index[f] == current[f].beats - 1) begin
      if (!cut[f]) begin
        records = {};
        model[f].decode_packet(current[f].data, current[f].beats, current[f].user, records);
        foreach (records[i]) begin
          expected[f].push_back(records[i]);
        end
        decoded[f].push_back(current[f]);
      end
      cut[f] = 1'b0;
      open[f] = 1'b0;
      current[f] = null;
      beat_index[f] = 0;
    end else begin
      beat_index[f]++;
    end
  endtask

  task automatic present_beat(input int f);
    logic [63:0] data;
    logic [7:0] keep;
    logic [31:0] noise;
    bit last;
    int valid;
    if (current[f] == null) begin
      if (send_queue[f].size() == 0) begin
        rx_tvalid[f] <= 1'b0;
        return;
      end
      current[f] = send_queue[f].pop_front();
      beat_index[f] = 0;
      gap_left[f] = current[f].gap;
    end
    if (gap_left[f] > 0) begin
      gap_left[f]--;
      rx_tvalid[f] <= 1'b0;
      return;
    end

    // Bytes past the end, tkeep of inner beats and tuser of inner beats
    // are noise that must be ignored; they stay fixed while a beat waits.
    noise = current[f].noise ^ (32'(beat_index[f] + 1) * 32'h9E37_79B9);
    noise ^= noise >> 15;
    noise *= 32'h85EB_CA6B;
    noise ^= noise >> 13;
    last = (beat_index[f] == current[f].beats - 1);
    for (int b = 0; b < 8; b++) begin
      int position;
      position = 8 * beat_index[f] + b;
      if (position < current[f].data.size()) begin
        data[8 * b +: 8] = current[f].data[position];
      end else begin
        data[8 * b +: 8] = noise[8 * (b % 4) +: 8] ^ 8'(b);
      end
    end
    if (last) begin
      valid = current[f].data.size() - 8 * beat_index[f];
      keep = (valid >= 8) ? 8'hFF : 8'((1 << valid) - 1);
    end else begin
      keep = noise[7:0];
    end
    rx_tvalid[f] <= 1'b1;
    rx_tdata[64 * f +: 64] <= data;
    rx_tkeep[8 * f +: 8] <= keep;
    rx_tlast[f] <= last;
    rx_tuser[f] <= last ? current[f].user : noise[9];
  endtask

  always @(posedge clk_mac) begin
    if (started && (rst_core_n !== 1'b1 || rst_mac_n !== 1'b1) && rx_tready !== 8'h00) begin
      fail($sformatf("rx_tready %b while a reset is asserted", rx_tready));
    end
    if (started) begin
      for (int f = 0; f < FEEDS; f++) begin
        if (rx_tvalid[f] === 1'b1 && rx_tready[f] === 1'b1) begin
          beat_taken(f);
        end else if (rx_tvalid[f] === 1'b1 && rx_tready[f] !== 1'b0) begin
          fail($sformatf("feed %0d: rx_tready is %b", f, rx_tready[f]));
        end
      end
      for (int f = 0; f < FEEDS; f++) begin
        present_beat(f);
      end
    end
  end

  // A MAC reset ends every open packet as dropped
  always @(negedge rst_mac_n) begin
    if (started) begin
      for (int f = 0; f < FEEDS; f++) begin
        if (open[f]) begin
          expected[f].push_back(error_record(2'd1));
          decoded[f].push_back(current[f]);
          open[f] = 1'b0;
          current[f] = null;
          beat_index[f] = 0;
        end
      end
      #0.002;
      if (rx_tready !== 8'h00) begin
        fail($sformatf("rx_tready %b just after rst_mac_n asserted", rx_tready));
      end
    end
  end

  // A core reset cuts every open packet; its tail gives nothing
  always @(negedge rst_core_n) begin
    if (started) begin
      quiet_from = $realtime;
      quiet_to = $realtime + 1.0e9;
      for (int f = 0; f < FEEDS; f++) begin
        if (open[f]) begin
          cut[f] = 1'b1;
          open[f] = 1'b0;
        end
      end
      #0.002;
      if (rx_tready !== 8'h00) begin
        fail($sformatf("rx_tready %b just after rst_core_n asserted", rx_tready));
      end
    end
  end

  always @(posedge rst_core_n) begin
    if (started) begin
      quiet_to = $realtime + SWEEP_CYCLES * core_period;
    end
  end

  // Link receivers
  bit core_held = 1'b0;
  int since_release = 0;
  bit credit_on[LINKS];
  bit withhold[LINKS];
  int credit_owed[LINKS];
  int credit_outstanding[LINKS];
  int credit_stall = 0;

  // Credit pulses during a core reset, which the cluster must not count
  bit credit_flood = 1'b0;

  // Credits of taken records kept back, so that a link holds only the
  // depth granted after reset
  bit refill_hold = 1'b0;
  int credit_kept[LINKS];

  // One-off pulses that a test adds. The cluster counts a pulse only from
  // the second core edge after the release of rst_core_n.
  bit credit_extra[LINKS];
  int credit_counted[LINKS];

  task automatic flush_core();
    for (int f = 0; f < FEEDS; f++) begin
      expected[f].delete();
      decoded[f].delete();
      first_beat_time[f].delete();
      in_packet[f] = 1'b0;
      records_seen[f] = 0;
      errors_seen[f] = 0;
      packets_seen[f] = 0;
      feed_last_stamp[f] = '0;
      model[f].clear_dictionary();
    end
    for (int n = 0; n < LINKS; n++) begin
      link_records[n] = 0;
      credit_on[n] = 1'b0;
      credit_owed[n] = 0;
      credit_outstanding[n] = 0;
      credit_kept[n] = 0;
    end
  endtask

  task automatic link_record(input int n, input logic [255:0] word);
    int feed;
    logic [63:0] stamp;
    ref_record_t record;
    ref_record_t want;
    string fault;
    feed = 4 * n + int'(word[191:190]);
    stamp = word[255:192];
    record = word[189:0];
    if (^word === 1'bx) begin
      fail($sformatf("link %0d: record with unknown bits %h", n, word));
    end
    if (core_held) begin
      fail($sformatf("link %0d: record during core reset", n));
    end
    if (in_quiet($realtime)) begin
      fail($sformatf("link %0d: record before the sweep ended", n));
    end
    if (credit_outstanding[n] <= 0) begin
      fail($sformatf("link %0d: record without credit", n));
    end
    credit_outstanding[n]--;
    if (refill_hold) begin
      credit_kept[n]++;
    end else begin
      credit_owed[n]++;
    end
    link_records[n]++;

    // Record against the model
    if (expected[feed].size() == 0) begin
      fail($sformatf("feed %0d: unexpected record %s", feed, record_text(record)));
    end
    want = expected[feed].pop_front();
    if (record !== want) begin
      if (decoded[feed].size() > 0) begin
        string text;
        text = "";
        foreach (decoded[feed][0].data[i]) begin
          text = $sformatf("%s %h", text, decoded[feed][0].data[i]);
        end
        $display("feed %0d packet of %0d beats, tuser %0d:%s", feed, decoded[feed][0].beats,
                 decoded[feed][0].user, text);
      end
      for (int g = 4 * n; g < 4 * n + 4; g++) begin
        if (g != feed && expected[g].size() > 0 && record === expected[g][0]) begin
          $display("record equals the next one of feed %0d: feed number field wrong?", g);
        end
      end
      $display("feed %0d record %0d differs", feed, records_seen[feed]);
      $display("  got      %s", record_text(record));
      $display("  expected %s", record_text(want));
      fail($sformatf("feed %0d: record mismatch", feed));
    end
    records_seen[feed]++;
    total_records++;
    if (record[188]) begin
      errors_seen[feed]++;
      total_errors++;
    end else if (record_times) begin
      message_times[feed].push_back(core_cycles);
    end

    // Receive time: fixed within a packet, bounded, never falling per feed
    if (!in_packet[feed]) begin
      if (first_beat_time[feed].size() == 0) begin
        fail($sformatf("feed %0d: record of no packet", feed));
      end
      fault = stamp_fault(stamp, first_beat_time[feed][0], feed_last_stamp[feed]);
      if (fault != "") begin
        fail($sformatf("feed %0d: receive time %0d %s (first beat %0d, previous packet %0d)",
                       feed, stamp - TIME_OFFSET, fault, first_beat_time[feed][0] - TIME_OFFSET,
                       feed_last_stamp[feed] == '0 ? 0 : feed_last_stamp[feed] - TIME_OFFSET));
      end
      if (longint'(stamp - first_beat_time[feed][0]) > stamp_delay_max) begin
        stamp_delay_max = longint'(stamp - first_beat_time[feed][0]);
      end
      packet_stamp[feed] = stamp;
      feed_last_stamp[feed] = stamp;
      in_packet[feed] = 1'b1;
    end else if (stamp !== packet_stamp[feed]) begin
      fail($sformatf("feed %0d: receive time changed within a packet", feed));
    end
    if (log_records) begin
      logged_feed.push_back(feed);
      logged_stamp.push_back(stamp);
    end
    if (record[189]) begin
      in_packet[feed] = 1'b0;
      packets_seen[feed]++;
      total_packets++;
      void'(first_beat_time[feed].pop_front());
      void'(decoded[feed].pop_front());
    end
  endtask

  always @(posedge clk_core) begin
    time_now <= time_now + 64'd1;
    core_cycles++;
    if (monitor_on) begin
      if (rec0_valid === 1'b1) begin
        link_record(0, rec0_data);
      end else if (rec0_valid !== 1'b0) begin
        fail("rec0_valid unknown");
      end
      if (rec1_valid === 1'b1) begin
        link_record(1, rec1_data);
      end else if (rec1_valid !== 1'b0) begin
        fail("rec1_valid unknown");
      end
    end
    if (rst_core_n !== 1'b1) begin
      if (!core_held) begin
        flush_core();
      end
      core_held = 1'b1;
      since_release = 0;
    end else begin
      core_held = 1'b0;
      since_release++;
    end

    // Credits: the buffer depth after reset, then one per record freed
    for (int n = 0; n < LINKS; n++) begin
      bit pulse;
      pulse = 1'b0;
      if (since_release == CREDIT_DELAY && !credit_on[n]) begin
        credit_on[n] = 1'b1;
        credit_owed[n] = CREDIT_DEPTH;
      end
      if (credit_on[n] && !withhold[n] && credit_owed[n] > 0 && !chance(credit_stall)) begin
        pulse = 1'b1;
        credit_owed[n]--;
        credit_outstanding[n]++;
      end

      // The last pulse is set at the first core edge after the release. The
      // cluster samples it at the second edge, which its reset synchronizers
      // still hold in reset.
      if (credit_flood && started && (core_held || since_release <= 1)) begin
        pulse = 1'b1;
      end
      if (credit_extra[n] && !pulse) begin
        pulse = 1'b1;
        credit_extra[n] = 1'b0;
        if (!core_held && since_release >= 2) begin
          credit_outstanding[n]++;
          credit_counted[n]++;
        end
      end
      if (n == 0) begin
        rec0_credit <= pulse;
      end else begin
        rec1_credit <= pulse;
      end
    end
  end

  // Ring master
  ring_request ring_pending[$];
  ring_request ring_flight[$];
  int ring_window = 4;

  // Broadcast writes are spaced out because a partition that is still busy
  // with the previous write misses the next one, and every miss costs a frame.
  int ring_spacing = 4;
  int ring_idle = 0;
  logic [7:0] ring_tx[8];
  logic [7:0] ring_rx[8];
  int ring_tx_count = 0;
  int ring_rx_count = 0;
  int ring_quiet = 0;
  int ring_lost = 0;
  int ring_retries = 0;

  // A node holds one read result, so each node has one unicast access at a time
  ring_request hop_owner[256];

  // A frame that has to go round again is given up once it has been sent
  // send_limit times (0 for no limit), so that a test can judge the repeats.
  task automatic ring_repeat(input ring_request request);
    ring_retries++;
    if (request.send_limit > 0 && request.sends >= request.send_limit) begin
      request.abandoned = 1'b1;
      if (!request.broadcast) begin
        hop_owner[request.hop] = null;
      end
    end else begin
      ring_pending.push_back(request);
    end
  endtask

  task automatic ring_returned();
    ring_request request;
    logic [7:0] opcode;
    logic done;
    logic valid;
    logic missed;
    ring_quiet = 0;
    if (ring_flight.size() == 0) begin
      fail("frame on ring_out that was never sent");
    end
    request = ring_flight.pop_front();
    opcode = ring_rx[1];
    request.returned_opcode = opcode;
    done = opcode[7];
    valid = opcode[6];
    missed = opcode[5];
    if (ring_rx[0] !== request.hop - 8'd9 || ring_rx[2] !== request.addr[15:8] ||
        ring_rx[3] !== request.addr[7:0] || opcode[4] !== request.broadcast ||
        opcode[1:0] !== (request.fetching ? 2'd3 : request.op)) begin
      fail($sformatf("ring frame came back as %h %h %h %h, sent hop %0d address %h", ring_rx[0],
                     ring_rx[1], ring_rx[2], ring_rx[3], request.hop, request.addr));
    end
    if (in_quiet(request.sent_at - 3.0 * RING_PERIOD) &&
        in_quiet(request.sent_at + 20.0 * RING_PERIOD)) begin
      if ((request.broadcast && !missed) || (!request.broadcast && done)) begin
        fail($sformatf("ring access to hop %0d taken during core reset or sweep", request.hop));
      end
    end
    if (request.broadcast) begin
      if (missed) begin
        ring_repeat(request);
      end else begin
        request.done = 1'b1;
      end
    end else if (!done) begin
      ring_repeat(request);
    end else if (request.op == 2'd1) begin
      request.done = 1'b1;
      hop_owner[request.hop] = null;
    end else if (!request.fetching) begin
      request.fetching = 1'b1;
      request.fetch_tries = 0;
      ring_pending.push_back(request);
    end else if (valid) begin
      request.rdata = {ring_rx[4], ring_rx[5], ring_rx[6], ring_rx[7]};
      request.done = 1'b1;
      hop_owner[request.hop] = null;
    end else begin
      if ({ring_rx[4], ring_rx[5], ring_rx[6], ring_rx[7]} !== 32'h0) begin
        fail($sformatf("fetch without valid returned data %h", {ring_rx[4], ring_rx[5],
                                                                 ring_rx[6], ring_rx[7]}));
      end
      request.fetch_tries++;
      if (request.fetch_tries >= 4) begin
        request.fetching = 1'b0;
      end
      ring_pending.push_back(request);
    end
  endtask

  always @(posedge clk_ring) begin
    if (rst_ring_n !== 1'b1) begin
      ring_in_frame <= 1'b0;
      ring_in_data <= '0;
      ring_tx_count = 0;
      ring_rx_count = 0;
      ring_quiet = 0;
      ring_idle = 0;
      while (ring_flight.size() > 0) begin
        ring_pending.push_front(ring_flight.pop_back());
      end
    end else if (started) begin
      // Returning frames
      if (ring_out_frame === 1'b1) begin
        ring_rx[ring_rx_count] = ring_out_data;
        ring_rx_count++;
        if (ring_rx_count == 8) begin
          ring_returned();
          ring_rx_count = 0;
        end
      end else if (ring_out_frame !== 1'b0) begin
        fail("ring_out_frame unknown");
      end else begin
        ring_rx_count = 0;
      end

      // Frames lost to a ring reset are sent again
      if (ring_flight.size() > 0) begin
        ring_quiet++;
      end
      if (ring_quiet > 40) begin
        ring_lost += ring_flight.size();
        while (ring_flight.size() > 0) begin
          ring_pending.push_front(ring_flight.pop_back());
        end
        ring_quiet = 0;
      end

      // Next frame: one read at a time for each node
      if (ring_tx_count == 0 && ring_idle > 0) begin
        ring_idle--;
      end else if (ring_tx_count == 0 && ring_flight.size() < ring_window) begin
        for (int i = 0; i < ring_pending.size(); i++) begin
          ring_request request;
          request = ring_pending[i];
          if (request.broadcast || hop_owner[request.hop] == null ||
              hop_owner[request.hop] == request) begin
            ring_pending.delete(i);
            if (!request.broadcast) begin
              hop_owner[request.hop] = request;
            end
            ring_tx[0] = request.hop;
            ring_tx[1] = {3'b000, request.broadcast, 2'b00,
                          request.fetching ? 2'd3 : request.op};
            ring_tx[2] = request.addr[15:8];
            ring_tx[3] = request.addr[7:0];
            {ring_tx[4], ring_tx[5], ring_tx[6], ring_tx[7]} = (request.op == 2'd1) ?
                                                               request.wdata : 32'h0;
            request.sent_at = $realtime;
            request.sends++;
            ring_flight.push_back(request);
            ring_tx_count = 8;
            ring_idle = request.broadcast ? ring_spacing : 0;
            break;
          end
        end
      end
      if (ring_tx_count > 0) begin
        ring_in_frame <= 1'b1;
        ring_in_data <= ring_tx[8 - ring_tx_count];
        ring_tx_count--;
      end else begin
        ring_in_frame <= 1'b0;
        ring_in_data <= '0;
      end
    end
  end

  function automatic ring_request ring_issue(input int hop, input logic [1:0] op,
                                             input logic broadcast, input logic [15:0] addr,
                                             input logic [31:0] wdata);
    ring_request request;
    request = new();
    request.hop = 8'(hop);
    request.op = op;
    request.broadcast = broadcast;
    request.addr = addr;
    request.wdata = wdata;
    request.rdata = '0;
    request.fetching = 1'b0;
    request.done = 1'b0;
    request.fetch_tries = 0;
    request.sends = 0;
    request.send_limit = 0;
    request.abandoned = 1'b0;
    request.returned_opcode = '0;
    ring_pending.push_back(request);
    return request;
  endfunction

  task automatic ring_wait(input ring_request request);
    int cycles;
    cycles = 0;
    while (!request.done) begin
      @(posedge clk_ring);
      cycles++;
      if (cycles > 4000) begin
        fail($sformatf("ring access to hop %0d address %h never completed", request.hop,
                       request.addr));
      end
    end
  endtask

  task automatic ring_wait_all();
    int cycles;
    cycles = 0;
    while (ring_pending.size() > 0 || ring_flight.size() > 0) begin
      @(posedge clk_ring);
      cycles++;
      if (cycles > 8000) begin
        fail("ring accesses never completed");
      end
    end
  endtask

  // Reads of one address on each hop in parallel
  task automatic ring_read_round(input int hops[$], input logic [15:0] addrs[$],
                                 output logic [31:0] values[$]);
    ring_request requests[$];
    values = {};
    foreach (hops[i]) begin
      requests.push_back(ring_issue(hops[i], 2'd2, 1'b0, addrs[i], 32'h0));
    end
    foreach (requests[i]) begin
      ring_wait(requests[i]);
      values.push_back(requests[i].rdata);
    end
  endtask

  // Descriptors
  task automatic write_descriptor(input int addr, input logic [31:0] value);
    logic [31:0] word;
    word = value;
    word[31:17] = random32() & 32'h7FFF;
    descriptor_words[addr] = word;
    for (int f = 0; f < FEEDS; f++) begin
      model[f].write_descriptor(addr, word);
    end
    void'(ring_issue(0, 2'd1, 1'b1, 16'(addr), word));
  endtask

  task automatic write_template(input int template_id, input logic [31:0] words[$]);
    foreach (words[i]) begin
      write_descriptor(32 * template_id + i, words[i]);
    end
  endtask

  task automatic check_descriptors(input int addr);
    int hops[$];
    logic [15:0] addrs[$];
    logic [31:0] values[$];
    for (int h = 1; h <= FEEDS; h++) begin
      hops.push_back(h);
      addrs.push_back(16'(addr));
    end
    ring_read_round(hops, addrs, values);
    foreach (values[i]) begin
      if (values[i] !== descriptor_words[addr]) begin
        fail($sformatf("hop %0d: descriptor %0d reads %h, written %h", i + 1, addr, values[i],
                       descriptor_words[addr]));
      end
    end
  endtask

  int engines = 0;

  // Cluster ID, one partition ID and an unused register
  task automatic check_identity(input int hop);
    int hops[$];
    logic [15:0] addrs[$];
    logic [31:0] values[$];
    hops = '{0, hop, 1 + hop % FEEDS};
    addrs = '{16'h0000, 16'h0100, 16'h0105};
    ring_read_round(hops, addrs, values);
    if (values[0] !== 32'h4D43_0008) begin
      fail($sformatf("cluster ID reads %h", values[0]));
    end
    if (values[1][31:16] !== 16'h4D44 || values[1][15:0] == 16'h0) begin
      fail($sformatf("hop %0d: partition ID reads %h", hop, values[1]));
    end
    if (values[2] !== 32'h0) begin
      fail($sformatf("hop %0d: register 0105 reads %h", 1 + hop % FEEDS, values[2]));
    end
    engines = int'(values[1][15:0]);
  endtask

  // Counters since the last core reset, once the traffic has drained: the
  // packet, record and error-record counters of every partition and both
  // link counters. The ring moves one frame in 80 ns and holds one read of
  // each node at a time, so the 26 reads take about three partition reads'
  // time per node.
  task automatic check_counters();
    int hops[$];
    logic [15:0] addrs[$];
    logic [31:0] values[$];
    int wants[$];
    string names[$];
    for (int f = 0; f < FEEDS; f++) begin
      for (int k = 0; k < 3; k++) begin
        hops.push_back(1 + f);
        addrs.push_back(16'h0101 + 16'(k));
        wants.push_back((k == 0) ? packets_seen[f] : (k == 1) ? records_seen[f] : errors_seen[f]);
        names.push_back($sformatf("feed %0d: register %h", f, 16'h0101 + 16'(k)));
      end
    end
    for (int n = 0; n < LINKS; n++) begin
      hops.push_back(0);
      addrs.push_back(16'h0001 + 16'(n));
      wants.push_back(link_records[n]);
      names.push_back($sformatf("link %0d: record count", n));
    end
    ring_read_round(hops, addrs, values);
    foreach (values[i]) begin
      if (values[i] !== 32'(wants[i])) begin
        fail($sformatf("%s reads %0d, expected %0d", names[i], values[i], wants[i]));
      end
    end
  endtask

  // No field of the workload reads a key, so no read log holds a key and a
  // replay in any partition is a fault.
  task automatic check_no_replays();
    int hops[$];
    logic [15:0] addrs[$];
    logic [31:0] values[$];
    for (int h = 1; h <= FEEDS; h++) begin
      hops.push_back(h);
      addrs.push_back(16'h0104);
    end
    ring_read_round(hops, addrs, values);
    foreach (values[i]) begin
      if (values[i] !== 32'h0) begin
        fail($sformatf("feed %0d: %0d replays without a key read", i, values[i]));
      end
    end
  endtask

  // Waits until every packet is sent and every expected record has left
  task automatic drain(input int limit);
    int cycles;
    bit busy;
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
      busy = 1'b0;
      for (int f = 0; f < FEEDS; f++) begin
        if (send_queue[f].size() > 0 || current[f] != null || expected[f].size() > 0) begin
          busy = 1'b1;
        end
      end
      if (cycles > limit) begin
        for (int f = 0; f < FEEDS; f++) begin
          if (expected[f].size() > 0 || send_queue[f].size() > 0 || current[f] != null) begin
            $display("feed %0d: %0d packets unsent, %0d records outstanding, next %s", f,
                     send_queue[f].size(), expected[f].size(),
                     expected[f].size() > 0 ? record_text(expected[f][0]) : "none");
          end
        end
        fail($sformatf("traffic did not drain in %0d core cycles", limit));
      end
    end while (busy);
    repeat (64) @(posedge clk_core);
  endtask

  // Stimulus
  logic [31:0] templates[8][$];

  function automatic void define_template(input int template_id, input logic [31:0] words[$]);
    templates[template_id] = words;
  endfunction

  task automatic load_templates(input int ids[$]);
    longint start;
    int retries;
    start = core_cycles;
    retries = ring_retries;
    foreach (ids[i]) begin
      write_template(ids[i], templates[ids[i]]);
    end
    ring_wait_all();
    $display("templates loaded in %0d core cycles, %0d frames repeated", core_cycles - start,
             ring_retries - retries);
  endtask

  function automatic logic [63:0] random_value(input int bits);
    logic [63:0] value;
    value = {random32(), random32()};
    if (bits < 64) begin
      value &= (64'd1 << bits) - 64'd1;
    end
    return value;
  endfunction

  function automatic void put_field(ref byte_q_t fields, input logic [31:0] word);
    if (word[1:0] == 2'd3 || word[3:2] == 2'd1) begin
      logic [63:0] value;
      value = random_value(random_range(1, 64));
      if (chance(60)) begin
        value = 64'($signed(random_range(-64, 63)));
      end
      put_signed(fields, value);
    end else if (word[3:2] == 2'd2) begin
      string text;
      int length;
      length = random_range(1, 10);
      text = "";
      for (int k = 0; k < length; k++) begin
        text = $sformatf("%s%c", text, 8'(random_range(32, 126)));
      end
      put_ascii(fields, text);
    end else begin
      put_unsigned(fields, random_value(random_range(1, 64)));
    end
  endfunction

  // A message of the template with each field present at the given rate
  function automatic void random_message(ref byte_q_t packet, input int template_id,
                                         input int present_percent);
    byte_q_t fields;
    logic [34:0] present;
    int count;
    int map_bytes;
    present = '0;
    count = templates[template_id].size();
    for (int i = 0; i < count; i++) begin
      if (chance(present_percent)) begin
        present[i] = 1'b1;
        put_field(fields, templates[template_id][i]);
      end
    end
    map_bytes = (count + 6) / 7;
    if (map_bytes < 5 && chance(20)) begin
      map_bytes++;
    end
    put_message(packet, template_id, present, fields, map_bytes);
  endfunction

  // Malformed messages of each format-error case
  function automatic void bad_message(ref byte_q_t packet, input int kind,
                                      input int template_id);
    byte_q_t body;
    case (kind)
      0: begin
        // Length without stop bit
        packet.push_back(8'h00);
        packet.push_back(8'h03);
        packet.push_back(8'h80);
        packet.push_back(8'h80 | 8'(template_id));
        packet.push_back(8'h81);
      end
      1: begin
        // Presence map without stop bit
        body = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        put_unsigned(body, 64'(template_id));
        packet.push_back(8'h80 | 8'(body.size()));
        foreach (body[i]) begin
          packet.push_back(body[i]);
        end
      end
      2: begin
        // Template ID without stop bit
        packet.push_back(8'h82);
        packet.push_back(8'h80);
        packet.push_back(8'(template_id));
      end
      3: begin
        // Field bytes run past the body
        random_message(body, template_id, 100);
        if (body[0][7] && body.size() > 3) begin
          body[0] = body[0] - 8'd1;
          void'(body.pop_back());
        end
        foreach (body[i]) begin
          packet.push_back(body[i]);
        end
      end
      4: begin
        // Bytes left after the last field
        byte_q_t fields;
        fields.push_back(8'h81);
        fields.push_back(8'h82);
        put_message(packet, template_id, '0, fields, 1);
      end
      5: begin
        // Template ID 8 or more
        byte_q_t fields;
        fields.push_back(8'h85);
        put_message(packet, random_range(8, 127), 35'h1, fields, 1);
      end
      default: begin
        // Field without stop bit in ten bytes
        packet.push_back(8'h8C);
        packet.push_back(8'hC0);
        packet.push_back(8'h80 | 8'(template_id));
        for (int i = 0; i < 10; i++) begin
          packet.push_back(8'(random_range(0, 127)));
        end
      end
    endcase
  endfunction

  task automatic send(input int f, input byte_q_t bytes, input bit user = 1'b0,
                      input int gap = 0);
    tb_packet packet;
    packet = new(bytes, user, gap, random32());
    send_queue[f].push_back(packet);
  endtask

  function automatic byte_q_t random_packet(input int ids[$], input int messages,
                                            input int present_percent, input int bad_percent);
    byte_q_t packet;
    for (int m = 0; m < messages; m++) begin
      int template_id;
      template_id = ids[random_range(0, ids.size() - 1)];
      if (chance(bad_percent)) begin
        bad_message(packet, random_range(0, 6), template_id);
      end else begin
        random_message(packet, template_id, present_percent);
      end
    end
    return packet;
  endfunction

  // Mean spacing of a feed's message records over the middle half
  function automatic real steady_interval(input int f, input int least);
    int low;
    int high;
    low = message_times[f].size() / 4;
    high = (3 * message_times[f].size()) / 4;
    if (high - low < least) begin
      return -1.0;
    end
    return real'(message_times[f][high] - message_times[f][low]) / real'(high - low);
  endfunction

  // Resets
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (3) @(posedge clk_ring);
    monitor_on = 1'b1;
    @(negedge clk_mac);
    rst_mac_n = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    started = 1'b1;
    quiet_from = 0.0;
    quiet_to = $realtime + SWEEP_CYCLES * core_period;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    #0.013;
    rst_core_n = 1'b0;
    core_resets++;
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_open(input int f, input int beats);
    int cycles;
    cycles = 0;
    while (!(open[f] && beat_index[f] >= beats && current[f] != null &&
             current[f].beats > beats + 2)) begin
      @(posedge clk_mac);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("feed %0d never opened a packet", f));
      end
    end
  endtask

  // Tests
  task automatic test_workload();
    int ids[$];
    logic [31:0] words[$];
    real worst;

    // Fields 0 to 2 are recorded and written by every message, but no field
    // of this template reads a key, so sharing them cannot cause a replay.
    for (int i = 0; i < 24; i++) begin
      words.push_back(descriptor(2'd1, 2'd0, 40 + i, (i < 3) ? 2'(i) : 2'd3, i == 23));
    end
    define_template(0, words);
    ids = '{0};
    fork
      load_templates(ids);
      check_identity(1 + seed % FEEDS);
    join
    record_times = 1'b1;
    for (int f = 0; f < FEEDS; f++) begin
      int message;
      message = 3 * f;
      for (int p = 0; p < 6; p++) begin
        byte_q_t packet;
        for (int m = 0; m < 21; m++) begin
          byte_q_t fields;
          logic [34:0] present;
          int start;
          present = 35'h7;
          start = (message * 5) % 21;
          for (int j = 0; j < 5; j++) begin
            present[3 + (start + j) % 21] = 1'b1;
          end
          for (int i = 0; i < 24; i++) begin
            if (present[i]) begin
              put_unsigned(fields, 64'(random_range(0, 127)));
            end
          end
          put_message(packet, 0, present, fields, 4);
          message++;
        end
        send(f, packet);
      end
    end
    drain(8000);
    worst = 0.0;
    for (int f = 0; f < FEEDS; f++) begin
      real interval;
      interval = steady_interval(f, 60);
      if (interval < 0.0) begin
        fail($sformatf("feed %0d: fewer than 60 records to measure", f));
        return;
      end
      if (interval > worst) begin
        worst = interval;
      end
    end
    $display("FIGURE message_cycles %0.2f", worst);
    $display("FIGURE engines %0d", engines);
    $display("message_cycles x engines = %0.1f (goal 24)", worst * engines);
    check_no_replays();
  endtask

  localparam int LOG_KEY = 704;
  localparam int LOG_PROBES[3] = '{4, 8, 30};

  // Template 6 message that writes one field, or none for -1
  function automatic void log_message(ref byte_q_t packet, input int written);
    byte_q_t fields;
    logic [34:0] present;
    present = '0;
    if (written >= 0) begin
      present[written] = 1'b1;
      put_unsigned(fields, random_value(random_range(1, 64)));
    end
    present[31] = 1'b1;
    put_unsigned(fields, 64'(random_range(1, 127)));
    put_message(packet, 6, present, fields, 5);
  endfunction

  task automatic test_conflicts();
    int ids[$];
    logic [31:0] words[$];

    // A replayed read that meets a younger one at its bank, from a core
    // reset (the replay contention run's traffic)
    replay_contention_phase();

    // One key written three times in one message
    define_template(0, '{descriptor(2'd1, 2'd0, 300, 2'd0, 1'b0),
                         descriptor(2'd3, 2'd0, 300, 2'd1, 1'b0),
                         descriptor(2'd2, 2'd0, 300, 2'd2, 1'b1)});
    define_template(1, '{descriptor(2'd2, 2'd0, 301, 2'd0, 1'b1)});

    // Field 0 reads the key that the last field of the previous message
    // writes, and fields 1 to 6 read what the previous message wrote there
    for (int i = 0; i < 8; i++) begin
      logic [1:0] slot;
      slot = (i == 0) ? 2'd0 : (i == 4) ? 2'd1 : (i == 7) ? 2'd2 : 2'd3;
      words.push_back(descriptor(2'd3, 2'd1, (i == 0) ? 407 : 400 + i, slot, i == 7));
    end
    define_template(2, words);
    define_template(3, '{descriptor(2'd3, 2'd0, 407, 2'd0, 1'b0),
                         descriptor(2'd1, 2'd0, 301, 2'd1, 1'b0),
                         descriptor(2'd2, 2'd0, 300, 2'd2, 1'b1)});

    // Field 1 writes key 516 and field 2 reads it back, all in bank 0, so
    // that field 1's operand waits behind the reads of the other engines.
    define_template(4, '{descriptor(2'd1, 2'd0, 512, 2'd0, 1'b0),
                         descriptor(2'd3, 2'd0, 516, 2'd3, 1'b0),
                         descriptor(2'd1, 2'd0, 516, 2'd1, 1'b0),
                         descriptor(2'd1, 2'd0, 520, 2'd2, 1'b1)});

    // Back-to-back increments of key 540 between reads of two other keys of
    // its bank
    define_template(5, '{descriptor(2'd1, 2'd0, 532, 2'd0, 1'b0),
                         descriptor(2'd1, 2'd0, 536, 2'd1, 1'b0),
                         descriptor(2'd2, 2'd0, 540, 2'd2, 1'b1)});
    // Read-log depth: 32 copy fields, recorded so that an absent one reads.
    // Field 4 alone records into slot C, field 8 alone into B and field 30
    // last into A, so a stale read of any of them shows in the record.
    words = {};
    for (int i = 0; i < 31; i++) begin
      logic [1:0] slot;
      slot = (i == 4) ? 2'd2 : (i == 8) ? 2'd1 : 2'd0;
      words.push_back(descriptor(2'd1, 2'd0, LOG_KEY + i, slot, 1'b0));
    end

    // A present field without operator on the key of field 30. It must never
    // write, which the next read of that key shows.
    words.push_back(descriptor(2'd0, 2'd0, LOG_KEY + 30, 2'd3, 1'b1));
    define_template(6, words);
    ids = '{0, 1, 2, 3, 4, 5, 6};
    load_templates(ids);

    // Pairs of messages on template 6: the older one writes field 4, 8 or 30
    // and the younger one reads every field up to 30. Its 5th, 9th or 31st
    // read is then the only key that an older message writes after the read.
    // The gap lets the partition finish the previous packet, so that both
    // messages of a pair find their engines idle and start together. Pairs
    // keep the younger message on every other tag, and one single message
    // moves it to the other three.
    for (int f = 0; f < FEEDS; f++) begin
      foreach (LOG_PROBES[i]) begin
        for (int shift = 0; shift < 2; shift++) begin
          for (int k = 0; k < 3; k++) begin
            byte_q_t packet;
            log_message(packet, LOG_PROBES[i]);
            log_message(packet, -1);
            send(f, packet, 1'b0, 10 + LOG_PROBES[i]);
          end
          if (shift == 0) begin
            byte_q_t packet;
            log_message(packet, -1);
            send(f, packet, 1'b0, 10 + LOG_PROBES[i]);
          end
        end
      end
    end

    for (int f = 0; f < FEEDS; f++) begin
      for (int p = 0; p < 2; p++) begin
        byte_q_t packet;
        for (int m = 0; m < 8; m++) begin
          int pick;
          pick = random_range(0, 11);
          if (pick < 2) begin
            random_message(packet, 0, 50);
          end else if (pick < 3) begin
            random_message(packet, 1, 20);
          end else if (pick < 6) begin
            random_message(packet, 2, 15);
          end else if (pick < 7) begin
            random_message(packet, 3, 40);
          end else if (pick < 9) begin
            repeat (3) random_message(packet, 4, 30);
          end else begin
            repeat (3) random_message(packet, 5, 10);
          end
        end
        send(f, packet);
      end
    end
    drain(24000);

    // Read-log slot 21: field 21 takes over slot C from field 4, so that the
    // 22nd read of a younger message shows in its record
    templates[6][21] = descriptor(2'd1, 2'd0, LOG_KEY + 21, 2'd2, 1'b0);
    write_descriptor(32 * 6 + 21, templates[6][21]);
    ring_wait_all();
    for (int f = 0; f < FEEDS; f++) begin
      for (int shift = 0; shift < 2; shift++) begin
        for (int k = 0; k < 3; k++) begin
          byte_q_t packet;
          log_message(packet, 21);
          log_message(packet, -1);
          send(f, packet, 1'b0, 10 + 21);
        end
        if (shift == 0) begin
          byte_q_t packet;
          log_message(packet, -1);
          send(f, packet, 1'b0, 10 + 21);
        end
      end
    end

    // A message that writes all 31 keys of template 6 behind one that reads
    // them. The reader takes few bytes but many cycles, so the writer fills
    // its engine's 14 pending entries and must stall until it is the oldest.
    // The single message between the two packets moves the writers to the
    // other engines.
    for (int f = 0; f < FEEDS; f++) begin
      for (int p = 0; p < 2; p++) begin
        byte_q_t packet;
        for (int m = 0; m < 3; m++) begin
          log_message(packet, -1);
          random_message(packet, 6, 100);
        end
        send(f, packet);
        packet = {};
        log_message(packet, -1);
        send(f, packet);
      end
    end
    drain(8000);
  endtask

  task automatic test_backlog();
    logic [31:0] words[$];
    int ids[$];
    real worst;
    for (int i = 0; i < 8; i++) begin
      words.push_back(descriptor((i % 2 == 0) ? 2'd2 : 2'd3, 2'd0, 500 + i,
                                 (i < 3) ? 2'(i) : 2'd3, i == 7));
    end
    define_template(0, words);
    ids = '{0};
    load_templates(ids);
    record_times = 1'b1;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 2; k++) begin
        byte_q_t packet;
        for (int m = 0; m < 32; m++) begin
          random_message(packet, 0, 10);
        end
        send(4 * k, packet);
      end
    end
    drain(12000);
    worst = 0.0;
    for (int k = 0; k < 2; k++) begin
      real interval;
      interval = steady_interval(4 * k, 8);
      if (interval < 0.0) begin
        fail("too few records to measure the backlog");
        return;
      end
      if (interval > worst) begin
        worst = interval;
      end
    end
    $display("FIGURE backlog_cycles %0.2f", worst);
  endtask

  task automatic simple_templates();
    int ids[$];
    define_template(0, '{descriptor(2'd0, 2'd0, 0, 2'd0, 1'b0),
                         descriptor(2'd0, 2'd1, 0, 2'd1, 1'b0),
                         descriptor(2'd0, 2'd2, 0, 2'd2, 1'b1)});
    define_template(1, '{descriptor(2'd2, 2'd0, 301, 2'd0, 1'b0),
                         descriptor(2'd3, 2'd1, 302, 2'd1, 1'b1)});
    ids = '{0, 1};
    load_templates(ids);
  endtask

  task automatic traffic(input int packets, input int messages, input int bad_percent,
                         input int max_gap);
    int ids[$];
    ids = '{0, 1};
    for (int f = 0; f < FEEDS; f++) begin
      for (int p = 0; p < packets; p++) begin
        send(f, random_packet(ids, random_range(1, messages), 60, bad_percent), 1'b0,
             random_range(0, max_gap));
      end
    end
  endtask

  task automatic test_links();
    int link1_before;
    int cycles;
    int short_at;
    int long_at;
    byte_q_t long_packet;
    byte_q_t short_packet;
    simple_templates();

    // Link 0 withheld while link 1 flows
    withhold[0] = 1'b1;
    traffic(2, 4, 0, 10);
    link1_before = link_records[1];
    cycles = 0;
    while (expected[4].size() + expected[5].size() + expected[6].size() +
           expected[7].size() > 0 || send_queue[4].size() + send_queue[5].size() +
           send_queue[6].size() + send_queue[7].size() > 0) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 6000) begin
        fail("link 1 stopped while link 0 was withheld");
      end
    end
    if (link_records[0] > CREDIT_DEPTH) begin
      fail("link 0 sent more records than its credits");
    end
    if (link_records[1] == link1_before) begin
      fail("link 1 sent nothing while link 0 was withheld");
    end
    $display("link 1 sent %0d records while link 0 sent %0d", link_records[1] - link1_before,
             link_records[0]);
    withhold[0] = 1'b0;
    drain(6000);

    // A short packet on feed 1 overtakes an older long one on feed 0
    while (long_packet.size() < 2010) begin
      random_message(long_packet, 0, 100);
    end
    random_message(short_packet, 1, 100);
    logged_feed = {};
    logged_stamp = {};
    log_records = 1'b1;
    send(0, long_packet);
    send(1, short_packet, 1'b0, 20);
    drain(6000);
    log_records = 1'b0;
    short_at = -1;
    long_at = -1;
    foreach (logged_feed[i]) begin
      if (logged_feed[i] == 1 && short_at < 0) begin
        short_at = i;
      end
      if (logged_feed[i] == 0 && long_at < 0) begin
        long_at = i;
      end
    end
    if (short_at < 0 || long_at < 0) begin
      fail("long or short packet gave no record");
      return;
    end
    if (long_at < short_at) begin
      fail("short packet of feed 1 left after the long packet of feed 0");
    end
    if (logged_stamp[long_at] >= logged_stamp[short_at]) begin
      fail($sformatf("long packet stamped %0d, not older than the short one at %0d",
                     logged_stamp[long_at] - TIME_OFFSET, logged_stamp[short_at] - TIME_OFFSET));
    end
    $display("feed 1 record of time %0d left %0d records ahead of feed 0 time %0d",
             logged_stamp[short_at] - TIME_OFFSET, long_at - short_at,
             logged_stamp[long_at] - TIME_OFFSET);

    // Credit stalls on both links
    credit_stall = 60;
    traffic(1, 4, 0, 30);
    drain(8000);
    credit_stall = 0;
  endtask

  task automatic test_reset_core();
    ring_request request;
    ring_request cluster_request;
    int cycles;
    simple_templates();
    traffic(2, 8, 0, 0);
    wait_open(0, 2);
    credit_flood = 1'b1;
    core_reset(5);

    // Ring accesses to a partition and to the cluster in the first ring cycle
    // after the release
    request = ring_issue(1, 2'd2, 1'b0, 16'h0100, 32'h0);
    cluster_request = ring_issue(0, 2'd2, 1'b0, 16'h0000, 32'h0);
    ring_wait(request);
    ring_wait(cluster_request);
    if (request.rdata[31:16] !== 16'h4D44) begin
      fail($sformatf("partition ID after core reset reads %h", request.rdata));
    end
    if (cluster_request.rdata !== 32'h4D43_0008) begin
      fail($sformatf("cluster ID after core reset reads %h", cluster_request.rdata));
    end
    drain(8000);

    // Reset with the feeds idle, then a packet and a ring access right after
    // the sweep. Each link gets only the credits granted after the reset
    // until it has used them all, and more records than that wait.
    core_reset(4);
    refill_hold = 1'b1;
    while ($realtime < quiet_to) begin
      @(posedge clk_mac);
    end
    request = ring_issue(8, 2'd2, 1'b0, 16'h0002, 32'h0);
    traffic(1, 5, 0, 0);
    for (int f = 0; f < FEEDS; f++) begin
      byte_q_t packet;
      for (int m = 0; m < 3; m++) begin
        random_message(packet, m % 2, 60);
      end
      send(f, packet);
    end
    ring_wait(request);
    if (request.rdata !== descriptor_words[2]) begin
      fail($sformatf("descriptor 2 after core reset reads %h", request.rdata));
    end
    cycles = 0;
    while (link_records[0] < CREDIT_DEPTH || link_records[1] < CREDIT_DEPTH) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 4000) begin
        fail($sformatf("links sent %0d and %0d records on the credits granted after reset",
                       link_records[0], link_records[1]));
      end
    end
    repeat (200) @(posedge clk_core);
    refill_hold = 1'b0;
    credit_flood = 1'b0;
    for (int n = 0; n < LINKS; n++) begin
      credit_owed[n] += credit_kept[n];
      credit_kept[n] = 0;
    end
    drain(6000);
    check_counters();
  endtask

  task automatic test_reset_mac();
    simple_templates();
    traffic(4, 10, 0, 0);
    wait_open(0, 3);
    @(negedge clk_mac);
    #0.017;
    rst_mac_n = 1'b0;
    repeat (4) @(posedge clk_mac);
    @(negedge clk_mac);
    rst_mac_n = 1'b1;
    drain(8000);
  endtask

  task automatic test_reset_ring();
    ring_request requests[$];
    simple_templates();
    traffic(2, 4, 0, 5);
    ring_window = 1;
    for (int h = 1; h <= 3; h++) begin
      requests.push_back(ring_issue(3 * h - 1, 2'd2, 1'b0, 16'(h % 3), 32'h0));
    end
    void'(ring_issue(0, 2'd1, 1'b1, 16'd224, 32'hC0DE_0001));
    descriptor_words[224] = 32'hC0DE_0001;
    while (!(ring_tx_count >= 3 && ring_tx_count <= 5)) begin
      @(posedge clk_ring);
    end
    #1.1;
    rst_ring_n = 1'b0;
    repeat (3) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    foreach (requests[i]) begin
      ring_wait(requests[i]);
      if (requests[i].rdata !== descriptor_words[(i + 1) % 3]) begin
        fail($sformatf("hop %0d: descriptor reads %h after ring reset", 3 * i + 2,
                       requests[i].rdata));
      end
    end
    ring_wait_all();
    ring_window = 4;
    requests = {};
    requests.push_back(ring_issue(1, 2'd2, 1'b0, 16'd224, 32'h0));
    requests.push_back(ring_issue(8, 2'd2, 1'b0, 16'd224, 32'h0));
    foreach (requests[i]) begin
      ring_wait(requests[i]);
      if (requests[i].rdata !== descriptor_words[224]) begin
        fail($sformatf("broadcast write around the ring reset reads back %h", requests[i].rdata));
      end
    end
    drain(8000);
  endtask

  task automatic test_ring_sweep();
    ring_request reads[$];
    int ids[$];
    simple_templates();
    traffic(1, 5, 0, 0);
    drain(4000);
    @(negedge clk_core);
    #0.013;
    rst_core_n = 1'b0;
    core_resets++;

    // Template 7 is written and partition IDs read during the reset and sweep
    define_template(7, '{descriptor(2'd2, 2'd0, 800, 2'd0, 1'b0),
                         descriptor(2'd1, 2'd2, 801, 2'd2, 1'b0),
                         descriptor(2'd3, 2'd1, 802, 2'd1, 1'b1)});
    repeat (4) @(posedge clk_ring);
    write_template(7, templates[7]);
    reads.push_back(ring_issue(2, 2'd2, 1'b0, 16'h0100, 32'h0));
    reads.push_back(ring_issue(7, 2'd2, 1'b0, 16'h0100, 32'h0));
    repeat (24) @(posedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    foreach (reads[i]) begin
      ring_wait(reads[i]);
      if (reads[i].rdata[31:16] !== 16'h4D44) begin
        fail($sformatf("partition ID reads %h after the sweep", reads[i].rdata));
      end
    end
    ring_wait_all();
    ids = '{0, 7};
    for (int f = 0; f < FEEDS; f++) begin
      for (int p = 0; p < 2; p++) begin
        send(f, random_packet(ids, random_range(1, 6), 50, 0));
      end
    end
    drain(6000);
  endtask

  // Broadcast writes back to back, on template 7, which no feed uses here.
  // The master repeats each missed frame at the next free ring cycle, so the
  // writes rotate on the ring without a gap, and each must complete within
  // BROADCAST_REPEATS repeats.
  localparam int BROADCAST_WRITES = 3;
  localparam int BROADCAST_REPEATS = 4;
  localparam logic [15:0] BROADCAST_ADDR = 16'h00E0;

  int broadcast_faults = 0;

  task automatic broadcast_round(input int round, input bit unicast_first);
    ring_request writes[$];
    ring_request request;
    int target;
    int cycles;
    int completed;
    int matched;
    bit busy;
    string repeats;
    string lead;
    int hops[$];
    logic [15:0] addrs[$];
    logic [31:0] values[$];
    logic [31:0] wants[$];

    // Idle ring and idle nodes
    ring_wait_all();
    repeat (20) @(posedge clk_ring);

    // All frames queued at once, so that they leave back to back
    ring_spacing = 0;
    target = 0;
    if (unicast_first) begin
      target = random_range(1, FEEDS);
      request = ring_issue(target, 2'd1, 1'b0, BROADCAST_ADDR + 16'(BROADCAST_WRITES),
                           random32());
      request.send_limit = 1 + BROADCAST_REPEATS;
      writes.push_back(request);
    end
    for (int k = 0; k < BROADCAST_WRITES; k++) begin
      request = ring_issue(random_range(0, 255), 2'd1, 1'b1, BROADCAST_ADDR + 16'(k), random32());
      request.send_limit = 1 + BROADCAST_REPEATS;
      writes.push_back(request);
    end

    cycles = 0;
    do begin
      @(posedge clk_ring);
      cycles++;
      busy = 1'b0;
      foreach (writes[i]) begin
        if (!writes[i].done && !writes[i].abandoned) begin
          busy = 1'b1;
        end
      end
      if (cycles > 2000) begin
        fail($sformatf("ring broadcast round %0d: writes still on the ring after %0d cycles",
                       round, cycles));
      end
    end while (busy);
    ring_spacing = 4;

    // Repeats of each write
    completed = 0;
    repeats = "";
    foreach (writes[i]) begin
      string kind;
      string outcome;
      kind = writes[i].broadcast ? "broadcast" : "unicast";
      outcome = writes[i].done ? "completed with opcode" : "given up, last opcode";
      $display("ring broadcast round %0d: %s write of %h to hop %0d, %0d repeats, %s %h",
               round, kind, writes[i].addr, writes[i].hop, writes[i].sends - 1, outcome,
               writes[i].returned_opcode);
      repeats = $sformatf("%s %0d", repeats, writes[i].sends - 1);
      if (writes[i].done) begin
        completed++;
      end else begin
        $display("ERROR ring broadcast round %0d: write of %h not complete after %0d repeats",
                 round, writes[i].addr, BROADCAST_REPEATS);
        broadcast_faults++;
      end
    end

    // Every partition reads back the broadcast descriptors, and the target
    // the unicast one
    foreach (writes[i]) begin
      for (int h = 1; h <= FEEDS; h++) begin
        if (writes[i].broadcast || h == target) begin
          hops.push_back(h);
          addrs.push_back(writes[i].addr);
          wants.push_back(writes[i].wdata);
        end
      end
    end
    ring_read_round(hops, addrs, values);
    matched = 0;
    foreach (values[i]) begin
      if (values[i] === wants[i]) begin
        matched++;
      end else begin
        $display("ERROR ring broadcast round %0d: hop %0d descriptor %h reads %h, written %h",
                 round, hops[i], addrs[i], values[i], wants[i]);
        broadcast_faults++;
      end
    end

    lead = unicast_first ? $sformatf(", unicast write to hop %0d first", target) : "";
    $display("ring broadcast round %0d%s: %0d of %0d writes complete within %0d repeats %s",
             round, lead, completed, writes.size(), BROADCAST_REPEATS,
             $sformatf("(repeats%s), %0d of %0d reads match", repeats, matched, values.size()));
  endtask

  task automatic test_ring_broadcast();
    broadcast_round(0, 1'b0);
    broadcast_round(1, 1'b1);
    if (broadcast_faults > 0) begin
      fail($sformatf("ring broadcast: %0d faults over both rounds", broadcast_faults));
    end

    // The partitions decode as before
    simple_templates();
    traffic(1, 4, 0, 0);
    drain(4000);
  endtask

  task automatic test_errors();
    int ids[$];
    simple_templates();
    ids = '{0, 1};
    for (int f = 0; f < FEEDS; f++) begin
      for (int p = 0; p < 6; p++) begin
        byte_q_t packet;
        case ((p + f) % 6)
          0: send(f, random_packet(ids, random_range(1, 4), 60, 0), 1'b1);
          1: begin
            if (f < 2) begin
              while (packet.size() <= 2048 + 8 * f) begin
                random_message(packet, 0, 100);
              end
            end
            send(f, packet);
          end
          2: begin
            packet = random_packet(ids, 2, 60, 0);
            packet.push_back(8'hBC);
            packet.push_back(8'hC0);
            packet.push_back(8'h80);
            packet.push_back(8'h81);
            send(f, packet);
          end
          default: send(f, random_packet(ids, random_range(2, 8), 60, 40));
        endcase
      end

      // Tails several times the engine's 18-byte window, so that the discard
      // of leftover bytes catches up with the stream. Six messages reach
      // every tag.
      begin
        byte_q_t packet;
        for (int m = 0; m < 6; m++) begin
          byte_q_t fields;
          int tail;
          for (int i = 0; i < 3; i++) begin
            put_field(fields, templates[0][i]);
          end
          tail = random_range(100, 200);
          for (int k = 0; k < tail; k++) begin
            fields.push_back(8'(random_range(0, 255)));
          end
          put_message(packet, 0, 35'h7, fields, 1);
        end
        send(f, packet);
      end
    end
    drain(8000);
    check_counters();
  endtask

  task automatic test_drain();
    int ids[$];
    logic [31:0] words[$];

    // Template 1 reads eight keys of bank 0; its last three fields read the
    // keys that template 0 writes.
    define_template(0, '{descriptor(2'd1, 2'd0, 612, 2'd0, 1'b0),
                         descriptor(2'd1, 2'd0, 616, 2'd1, 1'b0),
                         descriptor(2'd1, 2'd0, 620, 2'd2, 1'b1)});
    for (int i = 0; i < 8; i++) begin
      words.push_back(descriptor(2'd1, 2'd0, 600 + 4 * ((i + 6) % 8), 2'(i % 3), i == 7));
    end
    define_template(1, words);
    define_template(2, '{descriptor(2'd0, 2'd0, 0, 2'd0, 1'b1)});

    // Reads key 612 while its drain may be granted, and writes two keys of
    // the same bank that have no entry yet
    define_template(3, '{descriptor(2'd1, 2'd0, 612, 2'd0, 1'b0),
                         descriptor(2'd1, 2'd0, 632, 2'd1, 1'b0),
                         descriptor(2'd1, 2'd0, 636, 2'd2, 1'b1)});
    ids = '{0, 1, 2, 3};
    load_templates(ids);
    for (int f = 0; f < FEEDS; f++) begin
      for (int p = 0; p < 2; p++) begin
        byte_q_t packet;
        for (int m = 0; m < 5; m++) begin
          int spacing;
          random_message(packet, 0, 70);
          spacing = random_range(0, 4);
          for (int s = 0; s < spacing; s++) begin
            if (chance(30)) begin
              byte_q_t fields;
              put_unsigned(fields, 64'(random_range(0, 127)));
              put_unsigned(fields, 64'(random_range(0, 127)));
              put_message(packet, 3, 35'h6, fields, 1);
            end else begin
              random_message(packet, chance(70) ? 1 : 2, chance(80) ? 0 : 100);
            end
          end
          random_message(packet, 1, 0);
        end
        send(f, packet);
      end
    end
    drain(10000);

    // Key 740 shares bank 0 with key 612 and differs from it only in
    // address bit 5
    define_template(4, '{descriptor(2'd1, 2'd0, 740, 2'd0, 1'b1)});
    write_template(4, templates[4]);
    ring_wait_all();
    for (int f = 0; f < FEEDS; f++) begin
      byte_q_t packet;
      for (int m = 0; m < 3; m++) begin
        random_message(packet, 4, 100);
        repeat (3) random_message(packet, 2, 0);
        random_message(packet, 1, 0);
        random_message(packet, 4, 0);
        random_message(packet, 0, 0);
      end
      send(f, packet);
    end
    drain(4000);
  endtask

  // Replay counters of all partitions, counted from the last mark_replays
  // or core reset
  task automatic read_replays(output logic [31:0] values[$]);
    int hops[$];
    logic [15:0] addrs[$];
    for (int h = 1; h <= FEEDS; h++) begin
      hops.push_back(h);
      addrs.push_back(16'h0104);
    end
    ring_read_round(hops, addrs, values);
  endtask

  task automatic mark_replays();
    logic [31:0] values[$];
    read_replays(values);
    foreach (values[i]) begin
      replay_base[i] = values[i];
    end
  endtask

  task automatic check_replays(input int count);
    logic [31:0] values[$];
    read_replays(values);
    foreach (values[i]) begin
      if (values[i] - replay_base[i] !== 32'(count)) begin
        fail($sformatf("feed %0d: %0d replays, expected %0d", i, values[i] - replay_base[i], count));
      end
    end
  endtask

  localparam int REPLAY_KEY = 832;

  // Template 0 message; its absent fields read their keys
  function automatic void replay_message(ref byte_q_t packet, input logic [7:0] present);
    byte_q_t fields;
    for (int i = 0; i < 8; i++) begin
      if (present[i]) begin
        put_unsigned(fields, random_value(random_range(1, 64)));
      end
    end
    put_message(packet, 0, 35'(present), fields, 2);
  endfunction

  // Also the first phase of the conflicts run, so that the design's own
  // bench holds rev_b to its replay count
  task automatic replay_contention_phase();
    int ids[$];
    logic [31:0] words[$];

    // Eight copies on keys of bank 0. Field 0 reads key 832 and field 7
    // writes it when present, so the second message of a packet reads 832
    // long before the first one writes it and is replayed.
    words.push_back(descriptor(2'd1, 2'd0, REPLAY_KEY, 2'd0, 1'b0));
    for (int i = 1; i < 7; i++) begin
      words.push_back(descriptor(2'd1, 2'd0, REPLAY_KEY + 4 * i, 2'd2, 1'b0));
    end
    words.push_back(descriptor(2'd1, 2'd0, REPLAY_KEY, 2'd1, 1'b1));
    define_template(0, words);
    define_template(1, '{descriptor(2'd0, 2'd0, 0, 2'd3, 1'b1)});
    ids = '{0, 1};
    load_templates(ids);
    mark_replays();

    // Writer, replayed reader and a younger reader in each packet. After the
    // flush the two readers issue again one cycle apart, all at bank 0. In
    // the first packet of a pair the replayed message writes key 836 itself,
    // which drains into bank 0 while its later reads wait. A message of
    // template 1, which touches no key, moves the next pair to the next
    // engine.
    for (int f = 0; f < FEEDS; f++) begin
      for (int shift = 0; shift < 3; shift++) begin
        for (int p = 0; p < 2; p++) begin
          byte_q_t packet;
          replay_message(packet, 8'h80 | 8'(random32() & 32'h7E));
          replay_message(packet, (p == 0) ? 8'h02 : 8'h00);
          replay_message(packet, 8'h00);
          send(f, packet, 1'b0, 30);
        end
        begin
          byte_q_t packet;
          byte_q_t fields;
          put_unsigned(fields, 64'(random_range(0, 127)));
          put_message(packet, 1, 35'h1, fields, 1);
          send(f, packet, 1'b0, 10);
        end
      end
    end
    drain(8000);

    // Oldest first lets the younger reader at bank 0 only once the replayed
    // one has stopped asking, so each packet is replayed exactly once. The
    // counters are read from the ports, so this holds on a flat netlist too.
`ifdef MDD_REV_B
    check_replays(6);
`endif
  endtask

  task automatic test_replay_contention();
    replay_contention_phase();

    // The sign-off's mutant check runs this bench on a flat netlist, where
    // no crossbar is left to bind to. The records are still checked there,
    // and the replay contention target fails without the summary line.
    if (mdd_monitor_pkg::monitors == 0) begin
      $display("no crossbar monitor bound: bank arbitration not judged");
      return;
    end
    if (mdd_monitor_pkg::monitors != FEEDS) begin
      fail($sformatf("%0d crossbar monitors bound, %0d needed", mdd_monitor_pkg::monitors, FEEDS));
    end
    $display("replay contention: %s", mdd_monitor_pkg::summary());
    $display("bank arbitration %s", mdd_monitor_pkg::oldest_first ? "checked as oldest first" :
             mdd_monitor_pkg::rotating ? "checked as rotating priority" : "not checked");
    if (mdd_monitor_pkg::contended_younger == 0) begin
      fail("no replayed read met a younger message at its bank");
    end
  endtask

  localparam int FLUSH_KEY = 900;
  localparam int FLUSH_READS = 9;

  // Six one-field messages fill the four-entry record queue and the top's
  // two-entry FIFO of every feed while the links hold no credit, so the next
  // message, on tag 0, cannot retire and stays the head. After it come
  // further one-field messages, a writer that increments key 900 and a
  // reader that reads key 900 and then keys of bank 1. The writer's
  // increment lands after the reader's read of 900, so the reader is flushed
  // in the middle of its bank 1 reads, where no other engine requests.
  task automatic flush_round(input int round, input int ahead);
    while ($realtime < quiet_to) begin
      @(posedge clk_mac);
    end
    for (int f = 0; f < FEEDS; f++) begin
      byte_q_t packet;
      byte_q_t fields;
      for (int m = 0; m < 6; m++) begin
        fields = {};
        put_unsigned(fields, 64'(random_range(0, 127)));
        put_message(packet, 3, 35'h1, fields, 1);
      end
      send(f, packet, 1'b0, 10);
    end
    repeat (150) @(posedge clk_core);
    foreach (mdd_monitor_pkg::flush_grants[i]) begin
      mdd_monitor_pkg::flush_grants[i] = 0;
    end
    mdd_monitor_pkg::regrant_fewest = 0;
    for (int f = 0; f < FEEDS; f++) begin
      byte_q_t packet;
      byte_q_t fields;
      for (int m = 0; m < ahead; m++) begin
        fields = {};
        put_unsigned(fields, 64'(random_range(0, 127)));
        put_message(packet, 3, 35'h1, fields, 1);
      end
      fields = {};
      put_message(packet, 1, '0, fields, 1);
      put_message(packet, 2, '0, fields, 2);
      send(f, packet, 1'b0, 10);
    end
    repeat (300) @(posedge clk_core);
    withhold[0] = 1'b0;
    withhold[1] = 1'b0;
    drain(3000);
    check_replays(1);

    if (mdd_monitor_pkg::monitors == 0) begin
      $display("no crossbar monitor bound: flush-cycle grant not judged");
      return;
    end
    for (int i = 0; i < mdd_monitor_pkg::monitors; i++) begin
      if (mdd_monitor_pkg::flush_grants[i] == 0) begin
        fail($sformatf("round %0d: no flush-cycle grant at crossbar monitor %0d", round, i));
      end
    end
    $display("flush grant round %0d: flush-cycle grants at all %0d crossbars, tag granted again after %0d cycles",
             round, mdd_monitor_pkg::monitors, mdd_monitor_pkg::regrant_fewest);
  endtask

  task automatic test_flush_grant();
    int ids[$];
    logic [31:0] words[$];

    // Writer: increment of key 900, bank 0. Reader: key 900, then a stream
    // of keys in bank 1. A message of template 3 touches no key.
    define_template(1, '{descriptor(2'd2, 2'd0, FLUSH_KEY, 2'd0, 1'b1)});
    words.push_back(descriptor(2'd1, 2'd0, FLUSH_KEY, 2'd0, 1'b0));
    for (int i = 0; i < FLUSH_READS; i++) begin
      words.push_back(descriptor(2'd1, 2'd0, FLUSH_KEY + 1 + 4 * i, 2'd1, i == FLUSH_READS - 1));
    end
    define_template(2, words);
    define_template(3, '{descriptor(2'd0, 2'd0, 0, 2'd3, 1'b1)});
    ids = '{1, 2, 3};
    load_templates(ids);
    flush_round(0, 1);

    // The reader's first two fields swap, so that the replayed reader's
    // first read goes to the bank of the flushed grant. Nothing else waits
    // for dispatch or for the byte stream at the flush, so the reader is
    // dispatched again as soon as the prefix pass can.
    withhold[0] = 1'b1;
    withhold[1] = 1'b1;
    core_reset(4);
    templates[2][0] = descriptor(2'd1, 2'd0, FLUSH_KEY + 1, 2'd1, 1'b0);
    templates[2][1] = descriptor(2'd1, 2'd0, FLUSH_KEY, 2'd0, 1'b0);
    write_descriptor(32 * 2, templates[2][0]);
    write_descriptor(32 * 2 + 1, templates[2][1]);
    ring_wait_all();
    flush_round(1, 1);

    // Writer on tag 3 and reader on tag 4, so that tags 1 and 2 lie between
    // the head and the flushed reader and must survive the flush
    withhold[0] = 1'b1;
    withhold[1] = 1'b1;
    core_reset(4);
    flush_round(2, 3);
  endtask

  task automatic test_random();
    int ids[$];
    int total;
    total = 0;
    for (int t = 0; t < 4; t++) begin
      logic [31:0] words[$];
      int count;
      count = random_range(1, (t == 3) ? 7 : 4);
      for (int i = 0; i < count; i++) begin
        words.push_back(descriptor(2'(random_range(0, 3)), 2'(random_range(0, 3)),
                                   random_range(0, 11) * 37 % 1024, 2'(random_range(0, 3)),
                                   i == count - 1));
      end
      define_template(t, words);
      ids.push_back(t);
    end
    load_templates(ids);
    credit_stall = random_range(0, 50);
    for (int f = 0; f < FEEDS; f++) begin
      for (int p = 0; p < 3; p++) begin
        if (chance(3)) begin
          byte_q_t empty;
          send(f, empty);
        end else begin
          send(f, random_packet(ids, random_range(1, 8), random_range(0, 100), 5), chance(3),
               chance(30) ? random_range(0, 60) : 0);
        end
      end
    end
    fork
      begin
        repeat (random_range(200, 600)) @(posedge clk_core);
        withhold[random_range(0, 1)] = 1'b1;
        repeat (random_range(100, 300)) @(posedge clk_core);
        withhold[0] = 1'b0;
        withhold[1] = 1'b0;
      end
    join_none
    drain(10000);
  endtask

  // Write-heavy rate

  // Beats offered and taken on each feed while ready_watch is set
  bit ready_watch = 1'b0;
  int beats_offered[FEEDS];
  int beats_ready[FEEDS];

  always @(posedge clk_mac) begin
    if (ready_watch) begin
      for (int f = 0; f < FEEDS; f++) begin
        if (rx_tvalid[f] === 1'b1) begin
          beats_offered[f]++;
          if (rx_tready[f] === 1'b1) begin
            beats_ready[f]++;
          end
        end
      end
    end
  end

  localparam int RATE_KEY = 64;
  localparam int RATE_FEEDS[2] = '{0, 4};
  localparam int RATE_WRITES[3] = '{8, 16, 24};

  // Every field is a copy on its own key, the keys spread over the four
  // banks. Fields 0 to 2 are recorded and always present, so no field reads.
  task automatic test_write_rate();
    logic [31:0] words[$];
    int ids[$];
    for (int i = 0; i < 24; i++) begin
      words.push_back(descriptor(2'd1, 2'd0, RATE_KEY + i, (i < 3) ? 2'(i) : 2'd3, i == 23));
    end
    define_template(0, words);
    ids = '{0};
    fork
      load_templates(ids);
      check_identity(1);
    join

    foreach (RATE_WRITES[w]) begin
      real worst;
      real ready_share;
      real ingress_cycles;
      longint start;
      foreach (RATE_FEEDS[k]) begin
        message_times[RATE_FEEDS[k]].delete();
        beats_offered[RATE_FEEDS[k]] = 0;
        beats_ready[RATE_FEEDS[k]] = 0;
      end
      record_times = 1'b1;
      ready_watch = 1'b1;
      start = core_cycles;

      // 96 messages in 12 packets, one-byte values, sent back to back
      foreach (RATE_FEEDS[k]) begin
        int message;
        message = 0;
        for (int p = 0; p < 12; p++) begin
          byte_q_t packet;
          for (int m = 0; m < 8; m++) begin
            byte_q_t fields;
            logic [34:0] present;
            int first;
            present = 35'h7;
            first = (message * 5) % 21;
            for (int j = 0; j < RATE_WRITES[w] - 3; j++) begin
              present[3 + (first + j) % 21] = 1'b1;
            end
            for (int i = 0; i < 24; i++) begin
              if (present[i]) begin
                put_unsigned(fields, 64'(random_range(0, 127)));
              end
            end
            put_message(packet, 0, present, fields, 4);
            message++;
          end
          send(RATE_FEEDS[k], packet);
        end
      end
      drain(6000);
      record_times = 1'b0;
      ready_watch = 1'b0;

      worst = 0.0;
      ready_share = 1.0;
      foreach (RATE_FEEDS[k]) begin
        real interval;
        real share;
        int f;
        f = RATE_FEEDS[k];
        interval = steady_interval(f, 40);
        if (interval < 0.0) begin
          fail($sformatf("feed %0d: fewer than 40 records to measure", f));
          return;
        end
        share = real'(beats_ready[f]) / real'(beats_offered[f]);
        $display("write rate feed %0d: %0d writes, %0.2f cycles a record, %0d of %0d beats ready",
                 f, RATE_WRITES[w], interval, beats_ready[f], beats_offered[f]);
        if (interval > worst) begin
          worst = interval;
        end
        if (share < ready_share) begin
          ready_share = share;
        end
      end

      // 6 header bytes and one byte a written field, 8 bytes a MAC cycle. A
      // source at line rate would see rx_tready high for the ingress time
      // over the record spacing, which the 12-packet burst does not reach
      // because the buffer takes most of it.
      ingress_cycles = real'(6 + RATE_WRITES[w]) * MAC_PERIOD / 8.0 / core_period;
      $display("write rate: %0d writes, %0.2f cycles a message (goal %0.2f, ingress %0.2f)",
               RATE_WRITES[w], worst, 24.0 / real'(engines), ingress_cycles);
      $display("write rate: rx_tready %0.1f%% of burst beats, %0.1f%% at line rate, %0d cycles",
               100.0 * ready_share, 100.0 * (ingress_cycles < worst ? ingress_cycles / worst : 1.0),
               core_cycles - start);
    end
  endtask

  // Rates over runs of packets

  localparam int RATE_PACKETS = 5;
  localparam int RATE_SKIP = 2;
  localparam int LARGE_MESSAGES[4] = '{73, 80, 100, 146};
  localparam real LARGE_MARGIN = 0.10;
  localparam int FULL_BUFFER_BYTES = 1890;
  localparam real FULL_BUFFER_CYCLES = 8.40;
  localparam int WRITE_HEAVY_MESSAGES = 40;
  localparam int DELTA_MESSAGES = 30;
  localparam real WRITE_HEAVY_LIMIT = 12.23;
  localparam real DELTA_LIMIT = 12.0;

  task automatic rate_begin(input int f);
    message_times[f].delete();
    record_times = 1'b1;
  endtask

  // Record spacing over whole packets, from the last record of packet
  // RATE_SKIP - 1 to that of the last packet, so that the start from an
  // empty ingress buffer is left out. Packet periods can repeat in a short
  // cycle (three packets at 73 messages), so we average three of them.
  task automatic rate_end(input int f, input int packets, input int messages, input string name,
                          output real interval);
    int errors;
    longint ends[$];
    string periods;
    errors = errors_seen[f];
    drain(packets * messages * 40 + 2000);
    record_times = 1'b0;
    if (errors_seen[f] != errors || message_times[f].size() != packets * messages) begin
      fail($sformatf("%s: feed %0d gave %0d message and %0d error records, expected %0d and 0",
                     name, f, message_times[f].size(), errors_seen[f] - errors,
                     packets * messages));
      interval = -1.0;
      return;
    end
    periods = "";
    for (int p = 0; p < packets; p++) begin
      ends.push_back(message_times[f][(p + 1) * messages - 1]);
      if (p > 0) begin
        periods = $sformatf("%s %0d", periods, ends[p] - ends[p - 1]);
      end
    end
    interval = real'(ends[packets - 1] - ends[RATE_SKIP - 1]) /
               real'((packets - RATE_SKIP) * messages);
    $display("%s: %0d records checked, packet periods%s cycles", name, message_times[f].size(),
             periods);
    $display("%s: %0.2f cycles a message over packets %0d to %0d", name, interval, RATE_SKIP,
             packets - 1);
  endtask

  // The workload's message: fields 0 to 2 and five of the other 21 present,
  // one byte each
  function automatic void workload_message(ref byte_q_t packet, input int message);
    byte_q_t fields;
    logic [34:0] present;
    int first;
    present = 35'h7;
    first = (message * 5) % 21;
    for (int j = 0; j < 5; j++) begin
      present[3 + (first + j) % 21] = 1'b1;
    end
    for (int i = 0; i < 24; i++) begin
      if (present[i]) begin
        put_unsigned(fields, 64'(random_range(0, 127)));
      end
    end
    put_message(packet, 0, present, fields, 4);
  endfunction

  // The workload's 14-byte messages in packets of 1,022 to 2,044 bytes on
  // feed 0. Up to 1,890 bytes the rate is 24/E cycles a message. A larger
  // packet leaves too little of the buffer for the next one to arrive while
  // it is decoded, and is held to the Specification's figure for a full
  // buffer (Rates, three engines).
  task automatic test_large_packet_rate();
    logic [31:0] words[$];
    int ids[$];
    real limit;
    string misses;
    for (int i = 0; i < 24; i++) begin
      words.push_back(descriptor(2'd1, 2'd0, RATE_KEY + i, (i < 3) ? 2'(i) : 2'd3, i == 23));
    end
    define_template(0, words);
    ids = '{0};
    fork
      load_templates(ids);
      check_identity(1);
    join
    limit = 24.0 / real'(engines) + LARGE_MARGIN;

    misses = "";
    foreach (LARGE_MESSAGES[s]) begin
      int message;
      int bytes;
      real interval;
      real size_limit;
      string name;
      name = $sformatf("large packet rate %0d", LARGE_MESSAGES[s]);
      message = 0;
      bytes = 0;
      rate_begin(0);
      for (int p = 0; p < RATE_PACKETS; p++) begin
        byte_q_t packet;
        for (int m = 0; m < LARGE_MESSAGES[s]; m++) begin
          workload_message(packet, message);
          message++;
        end
        bytes = packet.size();
        send(0, packet);
      end
      rate_end(0, RATE_PACKETS, LARGE_MESSAGES[s], name, interval);
      size_limit = (bytes > FULL_BUFFER_BYTES) ? FULL_BUFFER_CYCLES + LARGE_MARGIN : limit;
      $display("%s: %0d bytes a packet, limit %0.2f", name, bytes, size_limit);
      $display("FIGURE large_packet_cycles_%0d %0.2f", LARGE_MESSAGES[s], interval);
      if (interval > size_limit) begin
        misses = $sformatf("%s %0d (%0.2f)", misses, LARGE_MESSAGES[s], interval);
      end
    end
    if (misses != "") begin
      fail($sformatf("over the limit at%s messages a packet", misses));
    end
  endtask

  // Fields that a write-heavy message writes: 0 to 15, two of every three,
  // or 8 to 23
  function automatic logic [34:0] written_fields(input int placement);
    logic [34:0] present;
    present = '0;
    for (int i = 0; i < 24; i++) begin
      case (placement)
        0: present[i] = (i < 16);
        1: present[i] = (i % 3 != 2);
        default: present[i] = (i >= 8);
      endcase
    end
    return present;
  endfunction

  // Template 0 is 24 copy fields, of which each message writes 16 as
  // written_fields places them. Fields 9, 10 and 12 are written in every
  // placement and are the recorded ones, so that no field reads. Template
  // 1 is 24 signed deltas, all present and none recorded. Cases 0 to 2 are
  // the three placements (run write_heavy_rate), case 3 the deltas (run
  // delta_rate).
  task automatic test_write_heavy_rate(input int first_case, input int last_case);
    string names[4];
    logic [31:0] words[$];
    int ids[$];
    string misses;
    names = '{"first", "spread", "last", "delta"};
    for (int i = 0; i < 24; i++) begin
      logic [1:0] slot;
      case (i)
        9: slot = 2'd0;
        10: slot = 2'd1;
        12: slot = 2'd2;
        default: slot = 2'd3;
      endcase
      words.push_back(descriptor(2'd1, 2'd0, RATE_KEY + i, slot, i == 23));
    end
    define_template(0, words);
    words = {};
    for (int i = 0; i < 24; i++) begin
      words.push_back(descriptor(2'd3, 2'd1, RATE_KEY + i, 2'd3, i == 23));
    end
    define_template(1, words);
    ids = '{0, 1};
    fork
      load_templates(ids);
      check_identity(1);
    join

    misses = "";
    for (int t = first_case; t <= last_case; t++) begin
      int messages;
      int bytes;
      real limit;
      real interval;
      string name;
      messages = (t < 3) ? WRITE_HEAVY_MESSAGES : DELTA_MESSAGES;
      limit = (t < 3) ? WRITE_HEAVY_LIMIT : DELTA_LIMIT;
      name = $sformatf("write heavy rate %s", names[t]);
      bytes = 0;
      rate_begin(0);
      for (int p = 0; p < RATE_PACKETS; p++) begin
        byte_q_t packet;
        for (int m = 0; m < messages; m++) begin
          byte_q_t fields;
          logic [34:0] present;
          present = (t < 3) ? written_fields(t) : 35'hFF_FFFF;
          for (int i = 0; i < 24; i++) begin
            if (present[i] && t < 3) begin
              put_unsigned(fields, 64'(random_range(0, 127)));
            end else if (present[i]) begin
              put_signed(fields, 64'($signed(random_range(-64, 63))));
            end
          end
          put_message(packet, (t < 3) ? 0 : 1, present, fields, 4);
        end
        bytes = packet.size();
        send(0, packet);
      end
      rate_end(0, RATE_PACKETS, messages, name, interval);
      $display("%s: %0d messages, %0d bytes a packet, limit %0.2f", name, messages, bytes,
               limit);
      $display("FIGURE write_heavy_cycles_%s %0.2f", names[t], interval);
      if (interval > limit) begin
        misses = $sformatf("%s %s (%0.2f, limit %0.2f)", misses, names[t], interval, limit);
      end
    end
    if (misses != "") begin
      fail($sformatf("message spacing over the limit:%s", misses));
    end
  endtask

  // Retire into a full record queue

  task automatic test_record_stall();
    byte_q_t packet;
    int cycles;
    int hops[$];
    logic [15:0] addrs[$];
    logic [31:0] values[$];
    simple_templates();

    // Link 0 spends its eight credits on feed 1 and gets no more
    withhold[0] = 1'b1;
    for (int m = 0; m < CREDIT_DEPTH; m++) begin
      random_message(packet, m % 2, 60);
    end
    send(1, packet);
    cycles = 0;
    while (link_records[0] < CREDIT_DEPTH) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 3000) begin
        fail($sformatf("link 0 sent %0d records on its first credits", link_records[0]));
      end
    end

    // 20 messages on feed 0 while link 0 holds no credit. The record FIFO,
    // the record queue and all six tags fill up behind the held link.
    packet = {};
    for (int m = 0; m < 20; m++) begin
      random_message(packet, m % 2, 60);
    end
    send(0, packet);
    repeat (2000) @(posedge clk_core);
    if (records_seen[0] != 0 || link_records[0] != CREDIT_DEPTH) begin
      fail($sformatf("link 0 sent %0d records while it held no credit",
                     link_records[0] - CREDIT_DEPTH));
    end
    withhold[0] = 1'b0;
    drain(4000);
    if (records_seen[0] != 20 || packets_seen[0] != 1) begin
      fail($sformatf("feed 0 gave %0d records in %0d packets, expected 20 in one", records_seen[0],
                     packets_seen[0]));
    end

    // Record and packet counters of feed 0, record counter of link 0
    hops = '{1, 1, 0};
    addrs = '{16'h0102, 16'h0101, 16'h0001};
    ring_read_round(hops, addrs, values);
    $display("record stall: feed 0 counts %0d records in %0d packets, link 0 %0d records",
             values[0], values[1], values[2]);
    if (values[0] !== 32'd20 || values[1] !== 32'd1) begin
      fail($sformatf("feed 0: record counter reads %0d and packet counter %0d, expected 20 and 1",
                     values[0], values[1]));
    end
    if (values[2] !== 32'(link_records[0])) begin
      fail($sformatf("link 0: record count reads %0d, expected %0d", values[2], link_records[0]));
    end
  endtask

  // Flush tail behind an executing head

  localparam int TAIL_KEY = 832;
  localparam int TAIL_READ_KEY = 901;
  localparam int TAIL_OTHER_KEY = 902;
  localparam int TAIL_STEPS = 4;

  // Template 0 writes ten keys of bank 0 in fields 0 to 9 and the last
  // seven again in fields 13 to 19. Fields 10 to 12 record the first three
  // keys, so that absent they read what fields 0 to 2 wrote and hold
  // execution while key issue runs on. Template 1 names the read key in all
  // ten fields, so that one present field writes it at a chosen position,
  // and only field 0 reads it. Templates 3 to 5 read back keys 3 to 9.
  task automatic tail_templates();
    logic [31:0] words[$];
    int ids[$];
    for (int i = 0; i < 20; i++) begin
      words.push_back(descriptor(2'd1, 2'd0, TAIL_KEY + 4 * ((i < 10) ? i : i - 10),
                                 (i >= 10 && i < 13) ? 2'(i - 10) : 2'd3, i == 19));
    end
    define_template(0, words);
    words = {};
    for (int i = 0; i < 10; i++) begin
      words.push_back(descriptor(2'd1, 2'd0, TAIL_READ_KEY, (i == 0) ? 2'd0 : 2'd3, i == 9));
    end
    define_template(1, words);
    define_template(2, '{descriptor(2'd1, 2'd0, TAIL_OTHER_KEY, 2'd0, 1'b1)});
    for (int t = 0; t < 3; t++) begin
      words = {};
      for (int i = 0; i < 3 && 3 + 3 * t + i < 10; i++) begin
        words.push_back(descriptor(2'd1, 2'd0, TAIL_KEY + 4 * (3 + 3 * t + i), 2'(i),
                                   i == 2 || 3 + 3 * t + i == 9));
      end
      define_template(3 + t, words);
    end
    ids = '{0, 1, 2, 3, 4, 5};
    load_templates(ids);
  endtask

  // A message with the given fields present and values of the given size
  function automatic void tail_message(ref byte_q_t packet, input int template_id,
                                       input logic [34:0] present, input int value_bytes);
    byte_q_t fields;
    for (int i = 0; i < 20; i++) begin
      if (present[i]) begin
        put_unsigned(fields, random_value(7 * value_bytes) | (64'd1 << (7 * value_bytes - 7)));
      end
    end
    put_message(packet, template_id, present, fields, 4);
  endfunction

  // Six messages, so that the first always takes tag 0. Tag 0 (engine 0)
  // writes template 0's keys, tag 1 writes the read key at the given field,
  // tag 2 reads nothing, and tags 3 and 4 read the key in their field 0.
  // Tag 3 issues on engine 0 while tag 0 executes.
  function automatic byte_q_t tail_packet(input int position, input int pattern,
                                          input int value_bytes);
    byte_q_t packet;
    tail_message(packet, 0, (pattern == 1) ? 35'hA2155 : 35'hFE3FF, value_bytes);
    tail_message(packet, 1, 35'h1 << position, 1);
    tail_message(packet, 2, 35'h1, 1);
    tail_message(packet, 1, 35'h0, 1);
    tail_message(packet, 1, 35'h0, 1);
    tail_message(packet, 2, 35'h1, 1);
    return packet;
  endfunction

  // Six messages that read back every key the scenario writes
  function automatic byte_q_t tail_readback();
    byte_q_t packet;
    for (int t = 3; t <= 5; t++) begin
      tail_message(packet, t, 35'h0, 1);
    end
    tail_message(packet, 0, 35'h0, 1);
    tail_message(packet, 1, 35'h0, 1);
    tail_message(packet, 2, 35'h0, 1);
    return packet;
  endfunction

  // Tag 4 (engine 1) runs while tag 5 (engine 2) writes template 0's keys
  // behind it. Their drains share bank 0, so the next tag 0 can execute and
  // write before it commits.
  function automatic byte_q_t tail_backlog();
    byte_q_t packet;
    for (int m = 0; m < 4; m++) begin
      tail_message(packet, 2, 35'h1, 1);
    end
    tail_message(packet, 1, 35'h3FF, 1);
    tail_message(packet, 0, 35'hFE3FF, 1);
    return packet;
  endfunction

  task automatic test_flush_tail();
    int hops[$];
    logic [15:0] addrs[$];
    logic [31:0] values[$];
    int replays;
    tail_templates();

    // Each feed takes its own write positions. Two-byte values of tag 0 put
    // the flush into a cycle in which tag 0 writes, three-byte values into
    // one in which it does not. The last two scenarios follow a backlog of
    // bank 0 drains, and in the last one tag 0 writes every other field.
    for (int f = 0; f < FEEDS; f++) begin
      for (int step = 0; step < TAIL_STEPS; step++) begin
        int position;
        position = 1 + (f + step) % 9;
        case (step)
          0: send(f, tail_packet(position, 0, 2), 1'b0, 40);
          1: send(f, tail_packet(position, 0, 3), 1'b0, 40);
          2: begin
            send(f, tail_backlog(), 1'b0, 40);
            send(f, tail_packet(position, 0, 2));
          end
          default: begin
            send(f, tail_backlog(), 1'b0, 40);
            send(f, tail_packet(position, 1, 1));
          end
        endcase
        send(f, tail_readback(), 1'b0, 40);
      end
    end
    drain(8000);

    // The replay counters show that the scenarios flushed
    for (int h = 1; h <= FEEDS; h++) begin
      hops.push_back(h);
      addrs.push_back(16'h0104);
    end
    ring_read_round(hops, addrs, values);
    replays = 0;
    foreach (values[i]) begin
      replays += int'(values[i]);
      if (values[i] == 32'h0) begin
        fail($sformatf("feed %0d: no scenario replayed", i));
      end
    end
    $display("flush tail: %0d replays in %0d scenarios over the feeds", replays,
             FEEDS * TAIL_STEPS);
  endtask

  // Credits after a core reset

  // Partition core reset synchronizers moved against the cluster's own.
  // The nets are forced, so that each follows its synchronizer again when
  // released. Forcing reaches inside the cluster, which the sign-off's builds
  // of the bench must not do (its mutant build is flat), so it is compiled
  // only with MDD_TB_FORCE_RESETS. Without it reset_credit runs the same
  // resets and pulses with the partitions on their own synchronizers.
`ifdef MDD_TB_FORCE_RESETS
  localparam bit RESETS_FORCED = 1'b1;

  task automatic force_partition_resets(input int skew);
    if (skew < 0) begin
      force dut.u_feed0.core_reset_n = 1'b1;
      force dut.u_feed1.core_reset_n = 1'b1;
      force dut.u_feed2.core_reset_n = 1'b1;
      force dut.u_feed3.core_reset_n = 1'b1;
      force dut.u_feed4.core_reset_n = 1'b1;
      force dut.u_feed5.core_reset_n = 1'b1;
      force dut.u_feed6.core_reset_n = 1'b1;
      force dut.u_feed7.core_reset_n = 1'b1;
    end else begin
      force dut.u_feed0.core_reset_n = 1'b0;
      force dut.u_feed1.core_reset_n = 1'b0;
      force dut.u_feed2.core_reset_n = 1'b0;
      force dut.u_feed3.core_reset_n = 1'b0;
      force dut.u_feed4.core_reset_n = 1'b0;
      force dut.u_feed5.core_reset_n = 1'b0;
      force dut.u_feed6.core_reset_n = 1'b0;
      force dut.u_feed7.core_reset_n = 1'b0;
    end
  endtask

  task automatic release_partition_resets();
    release dut.u_feed0.core_reset_n;
    release dut.u_feed1.core_reset_n;
    release dut.u_feed2.core_reset_n;
    release dut.u_feed3.core_reset_n;
    release dut.u_feed4.core_reset_n;
    release dut.u_feed5.core_reset_n;
    release dut.u_feed6.core_reset_n;
    release dut.u_feed7.core_reset_n;
  endtask

  // Records sent at each partition's rec_valid port since the last core reset
  logic [FEEDS-1:0] partition_valid;
  int partition_records[FEEDS];

  assign partition_valid = {dut.u_feed7.rec_valid, dut.u_feed6.rec_valid, dut.u_feed5.rec_valid,
                            dut.u_feed4.rec_valid, dut.u_feed3.rec_valid, dut.u_feed2.rec_valid,
                            dut.u_feed1.rec_valid, dut.u_feed0.rec_valid};

  always @(posedge clk_core) begin
    for (int f = 0; f < FEEDS; f++) begin
      if (rst_core_n !== 1'b1) begin
        partition_records[f] = 0;
      end else if (partition_valid[f] === 1'b1) begin
        partition_records[f]++;
      end
    end
  end

  function automatic int partition_sent(input int f);
    return partition_records[f];
  endfunction
`else
  localparam bit RESETS_FORCED = 1'b0;

  task automatic force_partition_resets(input int skew);
  endtask

  task automatic release_partition_resets();
  endtask

  function automatic int partition_sent(input int f);
    return 0;
  endfunction
`endif

  // Ten core resets under traffic, released at six points of the core
  // cycle. The partitions leave reset with the cluster, one cycle before it,
  // or one, three, four, six or nine cycles after it. Six is the latest
  // release that the Specification (Core reset release) allows, nine the
  // latest that the cluster's hold-off of the first grants covers. One extra
  // credit pulse on each link comes in the first cycle after the partitions'
  // reset ends and one in the sweep. The first pulse of an early reset falls
  // into the cluster's own reset and must not count. Without the forcing the
  // late skews of more than a cycle would repeat the run with the cluster, so
  // they are left out.
  localparam int RESET_SKEWS[10] = '{0, -1, 1, 0, 1, -1, 3, 4, 6, 9};
  localparam int RECORD_FIFO_CREDITS = 2;

  int credit_faults = 0;

  // Records that each partition has sent beyond those on the links, with the
  // links withheld. A partition that holds both of its record FIFO's credits
  // fills the FIFO.
  task automatic check_partition_credits(input int phase, input string when);
    int held[FEEDS];
    int cycles;
    bit short;
    string text;
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
      short = 1'b0;
      for (int f = 0; f < FEEDS; f++) begin
        held[f] = partition_sent(f) - records_seen[f];
        if (held[f] < RECORD_FIFO_CREDITS) begin
          short = 1'b1;
        end
      end
    end while (short && cycles < 3000);
    text = "";
    foreach (held[f]) begin
      text = $sformatf("%s %0d", text, held[f]);
    end
    $display("reset %0d, partitions %s: records held per feed without link credit%s (%0d granted)",
             phase, when, text, RECORD_FIFO_CREDITS);
    foreach (held[f]) begin
      if (held[f] < RECORD_FIFO_CREDITS) begin
        $display("ERROR reset %0d: feed %0d filled %0d of its record FIFO's %0d entries", phase, f,
                 held[f], RECORD_FIFO_CREDITS);
        credit_faults++;
      end
    end
    foreach (held[f]) begin
      if (held[f] == 0) begin
        fail($sformatf("reset %0d: feed %0d holds no credit, so its records cannot leave", phase,
                       f));
      end
    end
  endtask

  task automatic test_reset_credit();
    simple_templates();
    foreach (RESET_SKEWS[phase]) begin
      int skew;
      int granted[LINKS];
      int cycles;
      string when;
      skew = RESET_SKEWS[phase];
      if (skew > 1 && !RESETS_FORCED) begin
        continue;
      end
      when = (skew == 0 || !RESETS_FORCED) ? "with the cluster" :
             (skew == -1) ? "a cycle early" : (skew == 1) ? "a cycle late" :
             $sformatf("%0d cycles late", skew);
      traffic(2, 6, 0, 0);
      repeat (random_range(80, 240)) @(posedge clk_core);

      // A link register that holds a record still shows it at the first edge
      // after the assertion, so the reset goes into a cycle where neither
      // link sends.
      do begin
        @(posedge clk_core);
        #0.05;
      end while (rec0_valid !== 1'b0 || rec1_valid !== 1'b0);
      #(core_period * random_range(1, 8) / 10.0);
      rst_core_n = 1'b0;
      core_resets++;
      repeat (random_range(3, 6)) @(posedge clk_core);
      #(core_period * (real'(phase % 6) + 0.5) / 6.0);
      rst_core_n = 1'b1;
      refill_hold = 1'b1;
      for (int n = 0; n < LINKS; n++) begin
        credit_counted[n] = 0;
        withhold[n] = RESETS_FORCED;
      end

      // The cluster's synchronizer releases at the second core edge. A
      // partition forced early is released from the first edge on, one forced
      // late is held until edge 2 + skew.
      if (skew < 0) begin
        credit_extra = '{1'b1, 1'b1};
      end
      for (int edges = 1; edges <= ((skew > 1) ? 2 + skew : 3); edges++) begin
        @(posedge clk_core);
        #0.05;
        if (edges == 1 && skew != 0) begin
          force_partition_resets(skew);
        end
        if (edges == 1 + skew) begin
          credit_extra = '{1'b1, 1'b1};
        end
        if (skew != 0 && edges == ((skew < 0) ? 2 : 2 + skew)) begin
          release_partition_resets();
        end
      end
      repeat (100) @(posedge clk_core);
      credit_extra = '{1'b1, 1'b1};

      // Each link sends exactly the credits counted after the reset, and more
      // records than that wait
      while ($realtime < quiet_to) begin
        @(posedge clk_core);
      end
      for (int f = 0; f < FEEDS; f++) begin
        byte_q_t packet;
        for (int m = 0; m < 4; m++) begin
          random_message(packet, m % 2, 60);
        end
        send(f, packet);
      end
      if (RESETS_FORCED) begin
        check_partition_credits(phase, when);
      end
      for (int n = 0; n < LINKS; n++) begin
        withhold[n] = 1'b0;
        granted[n] = CREDIT_DEPTH + credit_counted[n];
      end
      cycles = 0;
      while (link_records[0] < granted[0] || link_records[1] < granted[1]) begin
        @(posedge clk_core);
        cycles++;
        if (cycles > 4000) begin
          fail($sformatf("reset %0d: links sent %0d and %0d records on %0d and %0d credits",
                         phase, link_records[0], link_records[1], granted[0], granted[1]));
        end
      end
      repeat (200) @(posedge clk_core);
      $display("reset %0d, partitions %s: links took %0d and %0d credits after the release",
               phase, when, granted[0], granted[1]);
      refill_hold = 1'b0;
      for (int n = 0; n < LINKS; n++) begin
        credit_owed[n] += credit_kept[n];
        credit_kept[n] = 0;
      end
      drain(6000);
    end
    if (credit_faults > 0) begin
      fail($sformatf("%0d record FIFO credits short after core resets", credit_faults));
    end
    check_counters();
  endtask

  // Watchdog
  initial begin
    #(40_000.0);
    fail("watchdog: run exceeded 40 us");
  end

  initial begin
    int failures;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ring_spacing=%d", ring_spacing));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ 32'(test_name.len());
    for (int k = 0; k < test_name.len(); k++) begin
      random_state = (random_state * 32'd33) ^ 32'(test_name[k]);
    end
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    for (int n = 0; n < LINKS; n++) begin
      withhold[n] = 1'b0;
      credit_on[n] = 1'b0;
      credit_owed[n] = 0;
      credit_outstanding[n] = 0;
      credit_kept[n] = 0;
      link_records[n] = 0;
    end

    // The links of flush_grant get their first credits only when the test
    // releases them
    if (test_name == "flush_grant") begin
      withhold[0] = 1'b1;
      withhold[1] = 1'b1;
    end
    failures = model_self_test();
    if (failures != 0) begin
      fail($sformatf("reference model failed %0d of its own cases", failures));
    end

    reset_all();
    repeat (SWEEP_CYCLES + 40) @(posedge clk_core);
    case (test_name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "backlog": test_backlog();
      "links": test_links();
      "reset_core": test_reset_core();
      "reset_mac": test_reset_mac();
      "reset_ring": test_reset_ring();
      "ring_sweep": test_ring_sweep();
      "ring_broadcast": test_ring_broadcast();
      "errors": test_errors();
      "drain": test_drain();
      "replay_contention": test_replay_contention();
      "flush_grant": test_flush_grant();
      "random": test_random();
      "write_rate": test_write_rate();
      "record_stall": test_record_stall();
      "flush_tail": test_flush_tail();
      "reset_credit": test_reset_credit();
      "large_packet_rate": test_large_packet_rate();
      "write_heavy_rate": test_write_heavy_rate(0, 2);
      "delta_rate": test_write_heavy_rate(3, 3);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d records checked in %0d packets, %0d with error set, %0d ring retries",
             total_records, total_packets, total_errors, ring_retries);
    $display("receive time at most %0d core cycles after the first beat", stamp_delay_max);
    if (mdd_monitor_pkg::monitors > 0) begin
      $display("bank waits: longest %0d cycles, by a read at age %0d", mdd_monitor_pkg::longest_read_wait,
               mdd_monitor_pkg::longest_read_age);
      $display("bank rounds: second-round requests met a first-round one in %0d, %0d and %0d cycles (engines 0 to 2)",
               mdd_monitor_pkg::second_round_contended[0], mdd_monitor_pkg::second_round_contended[1],
               mdd_monitor_pkg::second_round_contended[2]);
    end
    if (total_records == 0) begin
      fail("no record was checked");
    end
    $display("FIGURE cycles %0d", core_cycles);

    // The simulator may run on to here after a failure's $finish
    if (!failed && mdd_monitor_pkg::order_faults == 0 && mdd_monitor_pkg::stale_faults == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
