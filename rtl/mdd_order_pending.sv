// Pending-update buffer. Each engine's entries form a FIFO in program order,
// written at the tail and drained from the offer pointer once committed, up to
// two entries a cycle when they sit in different banks. A drained or
// passed-over entry stays live for a two-cycle window and then leaves the
// head. Readers are matched in c2 and the chosen entry's value is selected in
// c3.
module mdd_order_pending
  import mdd_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic [TAG_W-1:0] commit_tag,
  input  logic committing,
  input  logic [TAGS-1:0][TAGS-1:0] older,
  input  logic flush_valid,
  input  logic [TAGS-1:0] flush_mask,

  input  logic [ENGINES-1:0] wr_accept,
  input  logic [ENGINES-1:0][KEY_W-1:0] wr_key,
  input  logic [ENGINES-1:0][VALUE_W-1:0] wr_value,
  input  logic [ENGINES-1:0][TAG_W-1:0] wr_tag,
  output logic [ENGINES-1:0] wr_ready,

  input  logic [ENGINES-1:0] match_valid,
  input  logic [ENGINES-1:0][KEY_W-1:0] match_key,
  input  logic [ENGINES-1:0][TAG_W-1:0] match_tag,
  output logic [ENGINES-1:0][VALUE_W-1:0] fwd_value,
  output logic [ENGINES-1:0] fwd_hit,

  output logic [BANKS-1:0] drain_valid,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0] drain_addr,
  output logic [BANKS-1:0][VALUE_W-1:0] drain_value,
  input  logic [BANKS-1:0] drain_grant,

  output logic undrained_left
);

  localparam int PART = PEND_PER_ENGINE;
  localparam int SLOT_W = $clog2(PART);
  localparam int USED_W = $clog2(PART + 1);

  function automatic logic [SLOT_W-1:0] slot_add(input logic [SLOT_W-1:0] slot,
                                                 input logic [USED_W-1:0] count);
    logic [SLOT_W:0] sum;
    sum = {1'b0, slot} + (SLOT_W + 1)'(count);
    slot_add = (sum >= (SLOT_W + 1)'(PART)) ? SLOT_W'(sum - (SLOT_W + 1)'(PART)) : SLOT_W'(sum);
  endfunction

  function automatic logic [SLOT_W-1:0] slot_sub(input logic [SLOT_W-1:0] slot,
                                                 input logic [USED_W-1:0] count);
    logic [SLOT_W:0] difference;
    difference = {1'b0, slot} - (SLOT_W + 1)'(count);
    slot_sub = difference[SLOT_W] ? SLOT_W'(difference + (SLOT_W + 1)'(PART)) : SLOT_W'(difference);
  endfunction

  // Entry state, one row per engine
  logic [ENGINES-1:0][PART-1:0] pending;
  logic [ENGINES-1:0][PART-1:0] matchable;
  logic [ENGINES-1:0][PART-1:0] settled;
  logic [ENGINES-1:0][PART-1:0][1:0] window;
  logic [ENGINES-1:0][PART-1:0] upper;
  logic [ENGINES-1:0][PART-1:0][KEY_W-1:0] key;
  logic [ENGINES-1:0][PART-1:0][VALUE_W-1:0] value;

  logic [ENGINES-1:0][SLOT_W-1:0] head_slot;
  logic [ENGINES-1:0][SLOT_W-1:0] offer_slot;
  logic [ENGINES-1:0][SLOT_W-1:0] tail_slot;
  logic [ENGINES-1:0][USED_W-1:0] used;
  logic [ENGINES-1:0][1:0][1:0] leaving;

  logic [ENGINES-1:0][PART-1:0] pending_next;
  logic [ENGINES-1:0][PART-1:0] matchable_next;
  logic [ENGINES-1:0][PART-1:0] settled_next;
  logic [ENGINES-1:0][PART-1:0][1:0] window_next;
  logic [ENGINES-1:0][USED_W-1:0] used_next;
  logic [ENGINES-1:0][SLOT_W-1:0] offer_slot_next;
  logic [ENGINES-1:0][SLOT_W-1:0] tail_slot_next;

  // Per-entry tag, flush and commit terms
  logic [ENGINES-1:0] wr_upper;
  logic [ENGINES-1:0] commit_write;
  logic [ENGINES-1:0][PART-1:0] write_here;
  logic [ENGINES-1:0][PART-1:0] supersede;
  logic [ENGINES-1:0][PART-1:0] dropped;
  logic [ENGINES-1:0][PART-1:0] commit_now;
  logic [ENGINES-1:0][PART-1:0] at_offer;
  logic [ENGINES-1:0][PART-1:0] at_second;
  logic [ENGINES-1:0][PART-1:0] passed;
  logic [ENGINES-1:0][USED_W-1:0] dropped_count;

  // Offer and drain
  logic [ENGINES-1:0] first_ready;
  logic [ENGINES-1:0] first_dead;
  logic [ENGINES-1:0] second_ready;
  logic [ENGINES-1:0] second_dead;
  logic [ENGINES-1:0][KEY_W-1:0] first_key;
  logic [ENGINES-1:0][KEY_W-1:0] second_key;
  logic [ENGINES-1:0][VALUE_W-1:0] first_value;
  logic [ENGINES-1:0][VALUE_W-1:0] second_value;
  logic [ENGINES-1:0] offer_second;
  logic [ENGINES-1:0] offer_chosen;
  logic [ENGINES-1:0] pass_first;
  logic [ENGINES-1:0] pass_second;
  logic [ENGINES-1:0][1:0] advance;
  logic drain_any;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      wr_upper[e] = (wr_tag[e] >= TAG_W'(ENGINES));
      commit_write[e] = committing && (wr_tag[e] == commit_tag);
      for (int k = 0; k < PART; k++) begin
        // Superseded entries are committed too, so that a later flush of the
        // same tag number never counts them in its cut.
        commit_now[e][k] = committing && pending[e][k]
                           && (upper[e][k] ? (commit_tag == TAG_W'(e + ENGINES)) : (commit_tag == TAG_W'(e)));
        at_offer[e][k] = (offer_slot[e] == SLOT_W'(k));
        at_second[e][k] = (offer_slot[e] == SLOT_W'((k + PART - 1) % PART));
        write_here[e][k] = wr_accept[e] && (tail_slot[e] == SLOT_W'(k));
      end
    end
  end

  // Offer the entry at the offer pointer and the one after it. An entry of
  // the committing message is offered in the cycle that commits it.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      first_ready[e] = |(at_offer[e] & pending[e] & matchable[e] & (settled[e] | commit_now[e]));
      first_dead[e] = |(at_offer[e] & pending[e] & ~matchable[e]);
      second_ready[e] = |(at_second[e] & pending[e] & matchable[e] & (settled[e] | commit_now[e]));
      second_dead[e] = |(at_second[e] & pending[e] & ~matchable[e]);
      first_key[e] = '0;
      second_key[e] = '0;
      first_value[e] = '0;
      second_value[e] = '0;
      for (int k = 0; k < PART; k++) begin
        first_key[e] |= {KEY_W{at_offer[e][k]}} & key[e][k];
        second_key[e] |= {KEY_W{at_second[e][k]}} & key[e][k];
        first_value[e] |= {VALUE_W{at_offer[e][k]}} & value[e][k];
        second_value[e] |= {VALUE_W{at_second[e][k]}} & value[e][k];
      end
      // Two entries of one key are in one bank, so the later one waits
      offer_second[e] = second_ready[e]
                        && (first_dead[e] || (first_ready[e] && (first_key[e][1:0] != second_key[e][1:0])));
    end
  end

  // Drain ports. Only the committing message's engine offers, so the engine
  // priority never decides in practice.
  always_comb begin
    drain_any = 1'b0;
    drain_valid = '0;
    drain_addr = '0;
    drain_value = '0;
    for (int e = 0; e < ENGINES; e++) begin
      offer_chosen[e] = (first_ready[e] || offer_second[e]) && !drain_any;
      drain_any |= first_ready[e] || offer_second[e];
      for (int b = 0; b < BANKS; b++) begin
        logic first_here;
        logic second_here;
        first_here = offer_chosen[e] && first_ready[e] && (first_key[e][1:0] == 2'(b));
        second_here = offer_chosen[e] && offer_second[e] && (second_key[e][1:0] == 2'(b));
        drain_valid[b] |= first_here || second_here;
        drain_addr[b] |= ({BANK_ADDR_W{first_here}} & first_key[e][KEY_W-1:2])
                         | ({BANK_ADDR_W{second_here}} & second_key[e][KEY_W-1:2]);
        drain_value[b] |= ({VALUE_W{first_here}} & first_value[e])
                          | ({VALUE_W{second_here}} & second_value[e]);
      end
    end
    // The crossbar grants every drain of a cycle, or none while it sweeps, so
    // a second entry is never written ahead of an ungranted first one.
    for (int e = 0; e < ENGINES; e++) begin
      pass_first[e] = first_dead[e]
                      || (offer_chosen[e] && first_ready[e] && drain_grant[first_key[e][1:0]]);
      pass_second[e] = pass_first[e]
                       && (second_dead[e]
                           || (offer_chosen[e] && offer_second[e] && drain_grant[second_key[e][1:0]]));
      advance[e] = 2'(pass_first[e]) + 2'(pass_second[e]);
    end
  end

  // Entry next state
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      passed[e] = ({PART{pass_first[e]}} & at_offer[e]) | ({PART{pass_second[e]}} & at_second[e]);
      dropped_count[e] = '0;
      for (int k = 0; k < PART; k++) begin
        logic [TAG_W-1:0] entry_tag;
        entry_tag = upper[e][k] ? TAG_W'(e + ENGINES) : TAG_W'(e);
        supersede[e][k] = wr_accept[e] && matchable[e][k] && (upper[e][k] == wr_upper[e])
                          && (key[e][k] == wr_key[e]) && (!settled[e][k] || commit_write[e]);
        // A superseded entry passed over in this cycle is already outside the
        // cut. Drained entries are committed and never dropped, so the grant
        // stays off this path.
        dropped[e][k] = flush_valid && pending[e][k] && !(passed[e][k] && !matchable[e][k])
                        && !settled[e][k] && flush_mask[entry_tag];
        dropped_count[e] += USED_W'(dropped[e][k]);

        pending_next[e][k] = pending[e][k] && !passed[e][k] && !dropped[e][k];
        matchable_next[e][k] = matchable[e][k] && !supersede[e][k] && !dropped[e][k];
        settled_next[e][k] = settled[e][k] || commit_now[e][k];
        window_next[e][k] = (window[e][k] != 2'd0) ? window[e][k] - 2'd1 : 2'd0;
        if (passed[e][k]) begin
          window_next[e][k] = 2'd2;
        end
        if (window[e][k] == 2'd1) begin
          matchable_next[e][k] = 1'b0;
          settled_next[e][k] = 1'b0;
        end
        if (write_here[e][k]) begin
          pending_next[e][k] = 1'b1;
          matchable_next[e][k] = 1'b1;
          settled_next[e][k] = commit_write[e];
        end
      end
    end
  end

  // Pointers: a flush cuts the dropped suffix off the tail
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      offer_slot_next[e] = slot_add(offer_slot[e], USED_W'(advance[e]));
      tail_slot_next[e] = slot_add(slot_sub(tail_slot[e], dropped_count[e]), USED_W'(wr_accept[e]));
      used_next[e] = used[e] + USED_W'(wr_accept[e]) - USED_W'(leaving[e][1]) - dropped_count[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
      matchable <= '0;
      settled <= '0;
      window <= '0;
      head_slot <= '0;
      offer_slot <= '0;
      tail_slot <= '0;
      used <= '0;
      leaving <= '0;
      wr_ready <= '0;
    end else begin
      pending <= pending_next;
      matchable <= matchable_next;
      settled <= settled_next;
      window <= window_next;
      offer_slot <= offer_slot_next;
      tail_slot <= tail_slot_next;
      used <= used_next;
      for (int e = 0; e < ENGINES; e++) begin
        leaving[e] <= {leaving[e][0], advance[e]};
        head_slot[e] <= slot_add(head_slot[e], USED_W'(leaving[e][1]));
        wr_ready[e] <= (used_next[e] <= USED_W'(PART - 2));
      end
    end
  end

  // Gated key, tag and value storage
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    for (genvar k = 0; k < PART; k++) begin : g_entry
      logic gated_clk;

      mdd_clock_gate u_gate (
        .clk(clk),
        .enable(write_here[e][k]),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
      );

      logic [KEY_W-1:0] stored_key;
      logic stored_upper;
      logic [VALUE_W-1:0] stored_value;

      always_ff @(posedge gated_clk) begin
        stored_key <= wr_key[e];
        stored_upper <= wr_upper[e];
        stored_value <= wr_value[e];
      end

      assign key[e][k] = stored_key;
      assign upper[e][k] = stored_upper;
      assign value[e][k] = stored_value;
    end
  end

  // Committed entries that have not started their drain hold back the next
  // commit
  assign undrained_left = |(settled & pending);

  // Forward match (c2)
  logic [TAGS-1:0][TAGS-1:0] younger_than;
  logic [ENGINES-1:0][TAGS-1:0] allowed;
  logic [ENGINES-1:0][ENGINES-1:0][PART-1:0] open_hit;
  logic [ENGINES-1:0][ENGINES-1:0][PART-1:0] settled_hit;
  logic [ENGINES-1:0][TAGS-1:0] present;
  logic [ENGINES-1:0][TAGS-1:0] chosen;
  logic [ENGINES-1:0] settled_only;
  logic [ENGINES-1:0] waiting_found;
  logic [ENGINES-1:0] latest_found;
  logic [ENGINES-1:0][ENGINES-1:0][PART-1:0] select;
  logic [ENGINES-1:0][ENGINES-1:0][PART-1:0] select_q;
  logic [ENGINES-1:0] hit_q;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      for (int u = 0; u < TAGS; u++) begin
        younger_than[t][u] = older[u][t];
      end
    end
    for (int r = 0; r < ENGINES; r++) begin
      for (int t = 0; t < TAGS; t++) begin
        allowed[r][t] = !older[t][match_tag[r]];
      end
      present[r] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        for (int k = 0; k < PART; k++) begin
          logic key_hit;
          key_hit = match_valid[r] && matchable[e][k] && (key[e][k] == match_key[r]);
          settled_hit[r][e][k] = key_hit && settled[e][k];
          open_hit[r][e][k] = key_hit && !settled[e][k]
                              && (upper[e][k] ? allowed[r][e + ENGINES] : allowed[r][e]);
        end
        present[r][e] = |(open_hit[r][e] & ~upper[e]);
        present[r][e + ENGINES] = |(open_hit[r][e] & upper[e]);
      end
      for (int t = 0; t < TAGS; t++) begin
        chosen[r][t] = present[r][t] && !(|(present[r] & younger_than[t]));
      end
      settled_only[r] = !(|present[r]);
      // Committed matches: one that waits for its drain, else the draining
      // one granted last, which has the higher window count left
      waiting_found[r] = 1'b0;
      latest_found[r] = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        for (int k = 0; k < PART; k++) begin
          waiting_found[r] |= settled_hit[r][e][k] && (window[e][k] == 2'd0);
          latest_found[r] |= settled_hit[r][e][k] && window[e][k][1];
        end
      end
      for (int e = 0; e < ENGINES; e++) begin
        for (int k = 0; k < PART; k++) begin
          logic settled_pick;
          settled_pick = settled_hit[r][e][k]
                         && ((window[e][k] == 2'd0)
                             || (!waiting_found[r] && (window[e][k][1] || !latest_found[r])));
          select[r][e][k] = (open_hit[r][e][k]
                             && (upper[e][k] ? chosen[r][e + ENGINES] : chosen[r][e]))
                            || (settled_pick && settled_only[r]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_q <= '0;
    end else begin
      for (int r = 0; r < ENGINES; r++) begin
        hit_q[r] <= |select[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    select_q <= select;
  end

  // Forward select (c3)
  logic [ENGINES-1:0][VALUE_W-1:0] forward;

  always_comb begin
    for (int r = 0; r < ENGINES; r++) begin
      forward[r] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        for (int k = 0; k < PART; k++) begin
          forward[r] |= {VALUE_W{select_q[r][e][k]}} & value[e][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fwd_hit <= '0;
    end else begin
      fwd_hit <= hit_q;
    end
  end

  always_ff @(posedge clk) begin
    fwd_value <= forward;
  end

endmodule
