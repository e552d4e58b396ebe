// Tallies of the crossbar monitor, read by the testbench at the end of a run
package mdd_monitor_pkg;

  // Monitors bound, and whether they check oldest-first arbitration or
  // rotating priority
  int monitors = 0;
  bit oldest_first = 1'b0;
  bit rotating = 1'b0;

  // Replays seen at the crossbars
  int replays = 0;

  // Reads of replayed messages, and each cycle they waited
  int replayed_reads = 0;
  int first_grants = 0;
  int contended = 0;
  int contended_younger = 0;
  int lost_older = 0;
  int lost_younger = 0;
  int drain_blocked = 0;
  int longest_wait = 0;

  // Arbitration faults, and the first one in words
  int order_faults = 0;
  string first_fault = "";

  // Cycles in which a request of each engine in the second round, of age
  // ENGINES or more, met one of the first round at its bank
  int second_round_contended[8];

  // Longest wait of any read at its bank, and the age of that read
  int longest_read_wait = 0;
  int longest_read_age = 0;

  // Grants of a request whose tag is flushed in the same cycle, alone at
  // the bank, by monitor; and the fewest cycles from such a grant to the
  // next grant of the same tag
  int flush_grants[16];
  int regrant_fewest = 0;

  // Reads whose match or operand stage disagrees with the grants and
  // flushes before it, and bank reads started for a flushed grant
  int stale_faults = 0;

  // One format string to a call: a concatenation of literals is not a
  // string to every simulator
  function automatic string summary();
    string text;
    text = $sformatf("replayed reads %0d (first-try grants %0d), ", replayed_reads, first_grants);
    text = {text, $sformatf("lost to another engine %0d (to a younger message %0d, to an older one %0d), ",
                            lost_older + lost_younger, lost_younger, lost_older)};
    text = {text, $sformatf("blocked by a drain %0d, ", drain_blocked)};
    text = {text, $sformatf("contended %0d (by a younger message %0d), ", contended, contended_younger)};
    text = {text, $sformatf("longest wait %0d cycles, replays %0d", longest_wait, replays)};
    return text;
  endfunction

endpackage
