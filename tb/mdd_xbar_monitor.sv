// Bank arbitration seen at each partition's crossbar, bound to its ports.
// Without MDD_REV_B each bank must grant in rotating priority, the engine
// after the last one granted first; define MDD_REV_B to require instead that
// the oldest request at a bank wins.
// Reads granted to a flushed tag must start no bank read and reach neither
// the match nor the operand stage, and no read is granted twice, in both
// steppings.
module mdd_xbar_monitor
  import mdd_pkg::*;
(
  input logic clk,
  input logic reset_n,
  input logic [ENGINES-1:0] rq_valid,
  input logic [ENGINES-1:0][KEY_W-1:0] rq_key,
  input logic [ENGINES-1:0][TAG_W-1:0] rq_tag,
  input logic [ENGINES-1:0][OPERAND_W-1:0] rq_slot,
  input logic [ENGINES-1:0] rq_grant,
  input logic [ENGINES-1:0] match_valid,
  input logic [ENGINES-1:0] op_valid,
  input logic [BANKS-1:0] bank_read,
  input logic [BANKS-1:0] drain_valid,
  input logic [TAGS-1:0] flush_mask,
  input logic [TAG_W-1:0] head_tag,
  input logic sweep_done
);

  localparam int BANK_W = $clog2(BANKS);

  bit replayed[TAGS];
  bit waiting[ENGINES];
  int waited[ENGINES];
  logic [TAG_W-1:0] last_head;
  bit loss_shown;
  string where;
  int index;

  // Reads expected in the match, read, return and operand stages
  localparam int STAGES = 4;
  bit stage_valid[ENGINES][1:STAGES];
  logic [TAG_W-1:0] stage_tag[ENGINES][1:STAGES];

  // Waits of every live read, and flush-cycle grants waiting for the
  // next grant of their tag
  int read_wait[ENGINES];
  bit regrant_open[TAGS];
  int regrant_cycles[TAGS];

  // Last engine granted at each bank, for the rotating priority of rev_a
  int last_granted[BANKS];

  // Tag and operand slot of each engine's last granted read, while no flush
  // has taken that tag since
  bit read_open[ENGINES];
  logic [TAG_W-1:0] read_tag[ENGINES];
  logic [OPERAND_W-1:0] read_slot[ENGINES];

  initial begin
    where = $sformatf("%m");
    index = mdd_monitor_pkg::monitors;
    mdd_monitor_pkg::monitors++;
    clear_pipeline();
`ifdef MDD_REV_B
    mdd_monitor_pkg::oldest_first = 1'b1;
`else
    mdd_monitor_pkg::rotating = 1'b1;
`endif
    clear_rotation();
    loss_shown = 1'b0;
    foreach (replayed[t]) begin
      replayed[t] = 1'b0;
    end
    foreach (waiting[e]) begin
      waiting[e] = 1'b0;
      waited[e] = 0;
    end
  end

  function automatic int age(input logic [TAG_W-1:0] tag);
    return (int'(tag) - int'(head_tag) + TAGS) % TAGS;
  endfunction

  function automatic int bank_of(input int e);
    return int'(rq_key[e][BANK_W-1:0]);
  endfunction

  // A request counts while its tag is not being flushed
  function automatic bit live(input int e);
    return rq_valid[e] === 1'b1 && flush_mask[rq_tag[e]] !== 1'b1;
  endfunction

  // Oldest live request at each bank
  task automatic check_order();
    for (int b = 0; b < BANKS; b++) begin
      int oldest;
      oldest = -1;
      for (int e = 0; e < ENGINES; e++) begin
        if (live(e) && bank_of(e) == b && (oldest < 0 || age(rq_tag[e]) < age(rq_tag[oldest]))) begin
          oldest = e;
        end
      end
      if (oldest >= 0 && drain_valid[b] !== 1'b1) begin
        assert (rq_grant[oldest] === 1'b1)
        else begin
          mdd_monitor_pkg::order_faults++;
          if (mdd_monitor_pkg::first_fault == "") begin
            mdd_monitor_pkg::first_fault = $sformatf(
                "%s: bank %0d granted %b, not engine %0d with the oldest tag %0d (head %0d)",
                where, b, rq_grant, oldest, rq_tag[oldest], head_tag);
          end
          $display("ERROR %s", mdd_monitor_pkg::first_fault);
          $display("BENCH FAIL");
          $error("oldest request at a bank not granted");
          $finish;
        end
      end
    end
  endtask

  // Rotating priority (Specification, Bank arbitration): a bank that no drain
  // holds grants the first requesting engine after the last one it granted,
  // counting round from there, and a cycle without a grant leaves the last
  // one as it was. The arbiter sees requests of tags flushed in that cycle
  // too, so they count here as well.
  task automatic clear_rotation();
    foreach (last_granted[b]) begin
      last_granted[b] = ENGINES - 1;
    end
  endtask

  task automatic check_rotation();
    for (int b = 0; b < BANKS; b++) begin
      int want;
      logic [ENGINES-1:0] requests;
      logic [ENGINES-1:0] expected;
      requests = '0;
      for (int e = 0; e < ENGINES; e++) begin
        requests[e] = rq_valid[e] === 1'b1 && bank_of(e) == b;
      end
      want = -1;
      if (drain_valid[b] !== 1'b1) begin
        for (int k = 1; k <= ENGINES; k++) begin
          if (want < 0 && requests[(last_granted[b] + k) % ENGINES]) begin
            want = (last_granted[b] + k) % ENGINES;
          end
        end
      end
      expected = '0;
      if (want >= 0) begin
        expected[want] = 1'b1;
      end
      if ((rq_grant & requests) !== expected) begin
        mdd_monitor_pkg::order_faults++;
        if (mdd_monitor_pkg::first_fault == "") begin
          mdd_monitor_pkg::first_fault = $sformatf(
              "%s: bank %0d granted %b to requests %b, not engine %0d after engine %0d", where, b,
              rq_grant & requests, requests, want, last_granted[b]);
        end
        $display("ERROR %s", mdd_monitor_pkg::first_fault);
        $display("BENCH FAIL");
        $error("rotating priority not kept at a bank");
        $finish;
      end
      if (want >= 0) begin
        last_granted[b] = want;
      end
    end
  endtask

  // Requests of both rounds at one bank
  task automatic count_rounds();
    for (int e = 0; e < ENGINES; e++) begin
      if (!live(e) || age(rq_tag[e]) < ENGINES || drain_valid[bank_of(e)] === 1'b1) begin
        continue;
      end
      for (int o = 0; o < ENGINES; o++) begin
        if (o != e && live(o) && bank_of(o) == bank_of(e) && age(rq_tag[o]) < ENGINES) begin
          mdd_monitor_pkg::second_round_contended[e]++;
          break;
        end
      end
    end
  endtask

  // Reads of replayed messages: each waiting cycle is lost to another
  // engine at the bank, or blocked by a drain
  task automatic count_replayed();
    for (int e = 0; e < ENGINES; e++) begin
      int b;
      int winner;
      bit younger_there;
      bit other_there;
      if (!live(e) || !replayed[rq_tag[e]]) begin
        waiting[e] = 1'b0;
        continue;
      end
      b = bank_of(e);
      if (!waiting[e]) begin
        mdd_monitor_pkg::replayed_reads++;
        waited[e] = 0;
      end
      winner = -1;
      other_there = 1'b0;
      younger_there = 1'b0;
      for (int o = 0; o < ENGINES; o++) begin
        if (o != e && live(o) && bank_of(o) == b) begin
          other_there = 1'b1;
          younger_there |= age(rq_tag[o]) > age(rq_tag[e]);
          if (rq_grant[o] === 1'b1) begin
            winner = o;
          end
        end
      end
      if (other_there && drain_valid[b] !== 1'b1) begin
        mdd_monitor_pkg::contended++;
        if (younger_there) begin
          mdd_monitor_pkg::contended_younger++;
        end
      end

      if (rq_grant[e] === 1'b1) begin
        if (waited[e] == 0) begin
          mdd_monitor_pkg::first_grants++;
        end
        waiting[e] = 1'b0;
        continue;
      end
      waiting[e] = 1'b1;
      waited[e]++;
      if (waited[e] > mdd_monitor_pkg::longest_wait) begin
        mdd_monitor_pkg::longest_wait = waited[e];
      end
      if (drain_valid[b] === 1'b1) begin
        mdd_monitor_pkg::drain_blocked++;
      end else if (winner >= 0) begin
        if (age(rq_tag[winner]) > age(rq_tag[e])) begin
          mdd_monitor_pkg::lost_younger++;
        end else begin
          mdd_monitor_pkg::lost_older++;
        end
        if (!loss_shown) begin
          loss_shown = 1'b1;
          $display("%s: replayed tag %0d (age %0d) lost bank %0d to engine %0d, tag %0d (age %0d)",
                   where, rq_tag[e], age(rq_tag[e]), b, winner, rq_tag[winner], age(rq_tag[winner]));
        end
      end
    end
  endtask

  task automatic clear_pipeline();
    for (int e = 0; e < ENGINES; e++) begin
      read_wait[e] = 0;
      read_open[e] = 1'b0;
      for (int k = 1; k <= STAGES; k++) begin
        stage_valid[e][k] = 1'b0;
        stage_tag[e][k] = '0;
      end
    end
    foreach (regrant_open[t]) begin
      regrant_open[t] = 1'b0;
      regrant_cycles[t] = 0;
    end
  endtask

  function automatic bit flushed(input logic [TAG_W-1:0] tag);
    return flush_mask[tag] === 1'b1;
  endfunction

  task automatic stale_fault(input string text);
    mdd_monitor_pkg::stale_faults++;
    $display("ERROR %s: %s", where, text);
    $display("BENCH FAIL");
    $error("stale read in the crossbar");
    $finish;
  endtask

  // Each stage holds a read only if no flush of its tag came between the
  // grant and that stage, and a bank reads only for a live grant.
  task automatic check_pipeline();
    for (int e = 0; e < ENGINES; e++) begin
      if (match_valid[e] !== stage_valid[e][1]) begin
        stale_fault($sformatf("engine %0d match stage %b, expected %b (tag %0d)", e, match_valid[e],
                              stage_valid[e][1], stage_tag[e][1]));
      end
      if (op_valid[e] !== stage_valid[e][STAGES]) begin
        stale_fault($sformatf("engine %0d operand stage %b, expected %b (tag %0d)", e, op_valid[e],
                              stage_valid[e][STAGES], stage_tag[e][STAGES]));
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bit live_grant;
      live_grant = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        if (rq_grant[e] === 1'b1 && bank_of(e) == b && !flushed(rq_tag[e])) begin
          live_grant = 1'b1;
        end
      end
      if (bank_read[b] !== live_grant) begin
        stale_fault($sformatf("bank %0d read %b for grants %b, flush mask %b", b, bank_read[b], rq_grant,
                              flush_mask));
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      for (int k = STAGES; k > 1; k--) begin
        stage_valid[e][k] = stage_valid[e][k-1] && !flushed(stage_tag[e][k-1]);
        stage_tag[e][k] = stage_tag[e][k-1];
      end
      stage_valid[e][1] = rq_grant[e] === 1'b1 && !flushed(rq_tag[e]);
      stage_tag[e][1] = rq_tag[e];
    end
  endtask

  // A request of a flushed tag that its bank grants, with no other request
  // there, and the cycles until the replayed tag is granted again
  task automatic track_flush_grants();
    foreach (regrant_open[t]) begin
      if (regrant_open[t]) begin
        regrant_cycles[t]++;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      bit alone;
      if (rq_valid[e] !== 1'b1 || rq_grant[e] !== 1'b1) begin
        continue;
      end
      if (!flushed(rq_tag[e])) begin
        if (regrant_open[rq_tag[e]]) begin
          regrant_open[rq_tag[e]] = 1'b0;
          if (mdd_monitor_pkg::regrant_fewest == 0 ||
              regrant_cycles[rq_tag[e]] < mdd_monitor_pkg::regrant_fewest) begin
            mdd_monitor_pkg::regrant_fewest = regrant_cycles[rq_tag[e]];
          end
        end
        continue;
      end
      alone = 1'b1;
      for (int o = 0; o < ENGINES; o++) begin
        if (o != e && rq_valid[o] === 1'b1 && bank_of(o) == bank_of(e)) begin
          alone = 1'b0;
        end
      end
      if (!alone) begin
        continue;
      end
      if (mdd_monitor_pkg::flush_grants[index] == 0) begin
        $display("%s: flush-cycle grant of engine %0d, tag %0d, key %0d at bank %0d (head %0d)",
                 where, e, rq_tag[e], rq_key[e], bank_of(e), head_tag);
      end
      mdd_monitor_pkg::flush_grants[index]++;
      regrant_open[rq_tag[e]] = 1'b1;
      regrant_cycles[rq_tag[e]] = 0;
    end
  endtask

  // Each read is made once (Specification, Operand pipeline): a read takes
  // its own operand slot, and one that loses arbitration waits in the
  // request register until it is granted. The next operand slot of an
  // engine comes round again only after seven other reads, so two grants in
  // a row of one tag and slot are the same read twice, unless a flush took
  // the tag in between and it is read again after the replay.
  task automatic check_single_reads();
    for (int e = 0; e < ENGINES; e++) begin
      if (read_open[e] && flushed(read_tag[e])) begin
        read_open[e] = 1'b0;
      end
      if (rq_valid[e] !== 1'b1 || rq_grant[e] !== 1'b1 || flushed(rq_tag[e])) begin
        continue;
      end
      if (read_open[e] && read_tag[e] === rq_tag[e] && read_slot[e] === rq_slot[e]) begin
        stale_fault($sformatf("engine %0d granted tag %0d, operand slot %0d, key %0d twice in a row", e,
                              rq_tag[e], rq_slot[e], rq_key[e]));
      end
      read_open[e] = 1'b1;
      read_tag[e] = rq_tag[e];
      read_slot[e] = rq_slot[e];
    end
  endtask

  // Consecutive cycles that a live read waits at its bank
  task automatic track_waits();
    for (int e = 0; e < ENGINES; e++) begin
      if (!live(e) || rq_grant[e] === 1'b1) begin
        read_wait[e] = 0;
        continue;
      end
      read_wait[e]++;
      if (read_wait[e] > mdd_monitor_pkg::longest_read_wait) begin
        mdd_monitor_pkg::longest_read_wait = read_wait[e];
        mdd_monitor_pkg::longest_read_age = age(rq_tag[e]);
      end
    end
  endtask

  // The oldest tag of a flush is the replayed message, and it stays marked
  // until it retires
  task automatic track_replays();
    if (head_tag !== last_head) begin
      replayed[last_head] = 1'b0;
    end
    last_head = head_tag;
    if (|flush_mask) begin
      int victim;
      victim = -1;
      for (int t = 0; t < TAGS; t++) begin
        if (flush_mask[t] && (victim < 0 || age(TAG_W'(t)) < age(TAG_W'(victim)))) begin
          victim = t;
        end
      end
      replayed[victim] = 1'b1;
      mdd_monitor_pkg::replays++;
    end
  endtask

  always @(posedge clk) begin
    if (reset_n !== 1'b1) begin
      foreach (replayed[t]) begin
        replayed[t] = 1'b0;
      end
      foreach (waiting[e]) begin
        waiting[e] = 1'b0;
      end
      last_head = '0;
      clear_pipeline();
      clear_rotation();
    end else if (sweep_done === 1'b1) begin
`ifdef MDD_REV_B
      check_order();
`else
      check_rotation();
`endif
      check_pipeline();
      check_single_reads();
      track_flush_grants();
      track_waits();
      count_replayed();
      count_rounds();
      track_replays();
    end
  end

endmodule

bind mdd_xbar mdd_xbar_monitor u_monitor (
  .clk(clk),
  .reset_n(reset_n),
  .rq_valid(rq_valid),
  .rq_key(rq_key),
  .rq_tag(rq_tag),
  .rq_slot(rq_slot),
  .rq_grant(rq_grant),
  .match_valid(match_valid),
  .op_valid(op_valid),
  .bank_read(bank_read),
  .drain_valid(drain_valid),
  .flush_mask(flush_mask),
  .head_tag(head_tag),
  .sweep_done(sweep_done)
);
