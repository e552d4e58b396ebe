// Ordering unit. It tracks the tags in flight from dispatch to retire, keeps
// the pending-update buffer and the read logs, and flushes the oldest message
// that read a key which an older message wrote afterwards. A write is checked
// against the logs one cycle after it is seen, and the flush leaves a register
// one cycle after that. A done counts three cycles after the engine hands it
// over, which is no earlier than the flush caused by a write in the same cycle.
module mdd_order
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic run,

  input  logic dispatch_valid,
  input  logic [TAG_W-1:0] dispatch_tag,

  input  logic [ENGINES-1:0] match_valid,
  input  logic [ENGINES-1:0][KEY_W-1:0] match_key,
  input  logic [ENGINES-1:0][TAG_W-1:0] match_tag,
  output logic [ENGINES-1:0][VALUE_W-1:0] fwd_value,
  output logic [ENGINES-1:0] fwd_hit,

  input  logic [ENGINES-1:0] wr_valid,
  input  logic [ENGINES-1:0][KEY_W-1:0] wr_key,
  input  logic [ENGINES-1:0][VALUE_W-1:0] wr_value,
  input  logic [ENGINES-1:0][TAG_W-1:0] wr_tag,
  output logic [ENGINES-1:0] wr_ready,

  input  logic [ENGINES-1:0] done_valid,
  input  logic [ENGINES-1:0][TAG_W-1:0] done_tag,
  input  record_t [ENGINES-1:0] done_record,
  input  logic [TAGS-1:0] access_left,

  output logic [BANKS-1:0] drain_valid,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0] drain_addr,
  output logic [BANKS-1:0][VALUE_W-1:0] drain_value,
  input  logic [BANKS-1:0] drain_grant,

  output logic flush_valid,
  output logic [TAG_W-1:0] flush_tag,
  output logic [TAGS-1:0] flush_mask,
  output logic [TAG_W-1:0] head_tag,

  output logic retire_valid,
  output logic [TAG_W-1:0] retire_tag,
  output logic retire_last,

  output logic rec_valid,
  output logic [RECORD_W-1:0] rec_data,
  input  logic rec_credit,
  output logic packet_done,

  output logic [31:0] count_packets,
  output logic [31:0] count_records,
  output logic [31:0] count_errors,
  output logic [31:0] count_replays
);

  localparam int DONE_STAGES = 2;

  function automatic logic [TAG_W-1:0] next_tag(input logic [TAG_W-1:0] value);
    next_tag = (value == TAG_W'(TAGS - 1)) ? '0 : value + TAG_W'(1);
  endfunction

  logic [TAG_W-1:0] head;
  logic [TAG_W-1:0] head_next;
  logic [TAG_W-1:0] tail;
  logic [TAG_W-1:0] tail_next;
  logic [TAGS-1:0] in_flight;
  logic [TAGS-1:0] in_flight_next;
  logic [TAGS-1:0][TAGS-1:0] older;
  logic [TAGS-1:0][TAGS-1:0] older_next;
  logic undrained_left;

  // Tags dropped, dispatched and retired this cycle
  logic [TAGS-1:0] flushed;
  logic dispatch_taken;
  logic [TAGS-1:0] dispatched;
  logic [TAGS-1:0] live_tag;
  logic retire;
  logic [TAGS-1:0] retired;

  // A dispatch in the cycle of a flush is always of a dropped tag, because
  // flush_mask also covers the tail.
  always_comb begin
    flushed = flush_valid ? flush_mask : '0;
    dispatch_taken = dispatch_valid && !flush_valid;
    live_tag = in_flight & ~flushed;
    for (int t = 0; t < TAGS; t++) begin
      dispatched[t] = dispatch_taken && (dispatch_tag == TAG_W'(t));
      retired[t] = retire && (head == TAG_W'(t));
    end
  end

  // Head, tail and tags in flight
  always_comb begin
    head_next = retire ? next_tag(head) : head;
    if (flush_valid) begin
      tail_next = flush_tag;
    end else if (dispatch_taken) begin
      tail_next = next_tag(dispatch_tag);
    end else begin
      tail_next = tail;
    end
    in_flight_next = (live_tag & ~retired) | dispatched;
    // A retiring head becomes the youngest tag
    older_next = older;
    for (int t = 0; t < TAGS; t++) begin
      if (retired[t]) begin
        for (int u = 0; u < TAGS; u++) begin
          older_next[t][u] = (u != t);
          older_next[u][t] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      in_flight <= '0;
      for (int t = 0; t < TAGS; t++) begin
        for (int u = 0; u < TAGS; u++) begin
          older[t][u] <= (u < t);
        end
      end
    end else begin
      head <= head_next;
      tail <= tail_next;
      in_flight <= in_flight_next;
      older <= older_next;
    end
  end

  assign head_tag = head;

  // Commit
  // Messages commit in tag order. The commit passes to the next message when
  // the committing one retires, or before that once the committing one has
  // had no dictionary access left for three cycles. By then the conflict
  // checks of its last write have flushed whatever they hit, and no older
  // message reads or writes again, so the next message can no longer be
  // flushed and no older read can see its values.
  logic [TAG_W-1:0] commit_tag;
  logic [TAG_W-1:0] commit_following;
  logic committing;
  logic commit_pass;
  logic [1:0] quiet_cycles;
  logic head_committed;

  // The commit stays between the head and the youngest message in flight:
  // with all six tags in flight the tag after the youngest is the head, so
  // the early pass must not take it. A head that is not the committing
  // message has therefore committed already.
  always_comb begin
    commit_following = next_tag(commit_tag);
    commit_pass = committing
                  && ((retire && head == commit_tag)
                      || (quiet_cycles == 2'd3 && live_tag[commit_following]
                          && commit_following != head));
    head_committed = committing || (commit_tag != head);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_tag <= '0;
      committing <= 1'b0;
      quiet_cycles <= '0;
    end else if (commit_pass) begin
      commit_tag <= commit_following;
      committing <= 1'b0;
      quiet_cycles <= '0;
    end else begin
      committing <= committing || !undrained_left;
      if (access_left[commit_tag] || !live_tag[commit_tag]) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != 2'd3) begin
        quiet_cycles <= quiet_cycles + 2'd1;
      end
    end
  end

  // Writes accepted
  logic [ENGINES-1:0] wr_accept;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      wr_accept[e] = wr_valid[e] && live_tag[wr_tag[e]];
    end
  end

  mdd_order_pending u_pending (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .commit_tag(commit_tag),
    .committing(committing),
    .older(older),
    .flush_valid(flush_valid),
    .flush_mask(flush_mask),
    .wr_accept(wr_accept),
    .wr_key(wr_key),
    .wr_value(wr_value),
    .wr_tag(wr_tag),
    .wr_ready(wr_ready),
    .match_valid(match_valid),
    .match_key(match_key),
    .match_tag(match_tag),
    .fwd_value(fwd_value),
    .fwd_hit(fwd_hit),
    .drain_valid(drain_valid),
    .drain_addr(drain_addr),
    .drain_value(drain_value),
    .drain_grant(drain_grant),
    .undrained_left(undrained_left)
  );

  // Read logs
  logic [TAGS-1:0] log_clear;
  logic [ENGINES-1:0] check_valid;
  logic [ENGINES-1:0][KEY_W-1:0] check_key;
  logic [ENGINES-1:0][TAG_W-1:0] check_tag;
  logic [ENGINES-1:0][TAGS-1:0] check_hit;

  assign log_clear = flushed | dispatched;

  mdd_order_readlog u_readlog (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .log_clear(log_clear),
    .log_enable(live_tag),
    .match_valid(match_valid),
    .match_key(match_key),
    .match_tag(match_tag),
    .check_key(check_key),
    .check_hit(check_hit)
  );

  // Conflict check, one cycle after the write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= wr_accept;
    end
  end

  always_ff @(posedge clk) begin
    check_key <= wr_key;
    check_tag <= wr_tag;
  end

  logic [TAGS-1:0] younger_hit;

  always_comb begin
    younger_hit = '0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int t = 0; t < TAGS; t++) begin
        if (check_valid[e] && live_tag[check_tag[e]] && live_tag[t]
            && older[t][check_tag[e]] && check_hit[e][t]) begin
          younger_hit[t] = 1'b1;
        end
      end
    end
  end

  // Victim choice, one cycle after the check
  logic [TAGS-1:0] conflict;
  logic [TAGS-1:0] victim_candidate;
  logic [TAGS-1:0] victim;
  logic victim_found;
  logic [TAG_W-1:0] victim_tag;
  logic [TAGS-1:0] victim_mask;

  always_comb begin
    victim_candidate = conflict & in_flight_next;
    victim_found = |victim_candidate;
    victim = '0;
    victim_tag = '0;
    for (int t = 0; t < TAGS; t++) begin
      logic older_found;
      older_found = 1'b0;
      for (int u = 0; u < TAGS; u++) begin
        if (victim_candidate[u] && older[t][u]) begin
          older_found = 1'b1;
        end
      end
      victim[t] = victim_candidate[t] && !older_found;
    end
    for (int t = 0; t < TAGS; t++) begin
      if (victim[t]) begin
        victim_tag = TAG_W'(t);
      end
    end
    // The tail is dropped as well, in case the prefix pass dispatches it
    // in the cycle of the flush.
    for (int t = 0; t < TAGS; t++) begin
      logic below_victim;
      below_victim = 1'b0;
      for (int v = 0; v < TAGS; v++) begin
        below_victim |= victim[v] && !older[v][t];
      end
      victim_mask[t] = victim_found
                       && ((in_flight_next[t] && below_victim)
                           || (!in_flight_next[t] && (tail_next == TAG_W'(t))));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      conflict <= '0;
      flush_valid <= 1'b0;
      flush_tag <= '0;
      flush_mask <= '0;
      count_replays <= '0;
    end else begin
      conflict <= (conflict | younger_hit) & in_flight_next;
      flush_valid <= victim_found;
      flush_tag <= victim_tag;
      flush_mask <= victim_mask;
      if (flush_valid) begin
        count_replays <= count_replays + 32'd1;
      end
    end
  end

  // Done, delayed until the checks of the last write have resolved
  logic [DONE_STAGES-1:0][ENGINES-1:0] done_stage_valid;
  logic [DONE_STAGES-1:0][ENGINES-1:0][TAG_W-1:0] done_stage_tag;
  logic [ENGINES-1:0] done_taken;
  logic [TAGS-1:0] done_set;
  logic [TAGS-1:0] done;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      done_taken[e] = done_valid[e] && live_tag[done_tag[e]];
    end
    done_set = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (done_stage_valid[DONE_STAGES-1][e]) begin
        done_set[done_stage_tag[DONE_STAGES-1][e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_stage_valid <= '0;
      done <= '0;
    end else begin
      done_stage_valid[0] <= done_taken;
      for (int k = 1; k < DONE_STAGES; k++) begin
        for (int e = 0; e < ENGINES; e++) begin
          done_stage_valid[k][e] <= done_stage_valid[k-1][e] && !flushed[done_stage_tag[k-1][e]];
        end
      end
      done <= (done | done_set) & live_tag & ~retired & ~dispatched;
    end
  end

  always_ff @(posedge clk) begin
    done_stage_tag[0] <= done_tag;
    for (int k = 1; k < DONE_STAGES; k++) begin
      done_stage_tag[k] <= done_stage_tag[k-1];
    end
  end

  // Record table, tag t written by engine t mod ENGINES
  logic [TAGS-1:0][RECORD_W-1:0] record_table;

  for (genvar t = 0; t < TAGS; t++) begin : g_record
    logic gated_clk;

    mdd_clock_gate u_gate (
      .clk(clk),
      .enable(done_taken[t % ENGINES] && (done_tag[t % ENGINES] == TAG_W'(t))),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    logic [RECORD_W-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= done_record[t % ENGINES];
    end

    assign record_table[t] = stored;
  end

  // Retire
  logic room;
  logic [RECORD_W-1:0] head_record;

  always_comb begin
    head_record = record_table[head];
    retire = in_flight[head] && done[head] && head_committed && room;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    retire_tag <= head;
    retire_last <= head_record[RECORD_W-1];
  end

  mdd_order_output u_output (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(retire),
    .push_record(head_record),
    .room(room),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_credit(rec_credit),
    .packet_done(packet_done),
    .count_packets(count_packets),
    .count_records(count_records),
    .count_errors(count_errors)
  );

endmodule
