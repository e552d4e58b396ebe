// Bank arbitration seen at each partition's crossbar, bound to its ports.
// Define MDD_REV_B to require that the oldest request at a bank wins.
module mdd_xbar_monitor
  import mdd_pkg::*;
(
  input logic clk,
  input logic reset_n,
  input logic [ENGINES-1:0] rq_valid,
  input logic [ENGINES-1:0][KEY_W-1:0] rq_key,
  input logic [ENGINES-1:0][TAG_W-1:0] rq_tag,
  input logic [ENGINES-1:0] rq_grant,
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

  initial begin
    where = $sformatf("%m");
    mdd_monitor_pkg::monitors++;
`ifdef MDD_REV_B
    mdd_monitor_pkg::oldest_first = 1'b1;
`endif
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
    end else if (sweep_done === 1'b1) begin
`ifdef MDD_REV_B
      check_order();
`endif
      count_replayed();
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
  .rq_grant(rq_grant),
  .drain_valid(drain_valid),
  .flush_mask(flush_mask),
  .head_tag(head_tag),
  .sweep_done(sweep_done)
);
