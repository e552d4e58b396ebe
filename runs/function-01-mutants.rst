Function checks and mutants of the first bench
==============================================

The sign-off command's function group ran at the cluster level, where the
bench stands (``signoff run signoff/mdd_cluster.toml --only
lock,design,bench,mutants``). Lock, design and all twelve bench runs pass.
The mutant check drew 30 mutants over all modules and 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Bench
     - All (bar 26 of 30)
     - Control
   * - first bench, strict link checks
     - 19
     - passed
   * - per-feed link checks, trimmed runs
     - 21
     - passed (17 of 20 later)
   * - directed cases for the survivors
     - 27
     - 17 of 20 (bar 14)

Most survivors show behaviour that no run reaches: the in-flight packet count
past eight packets on one feed, a read log filled beyond eight keys, the
replay counter (a conflict check stuck at "hit" only costs replays, which no
run counted), a cluster register access right after reset, and more than six
packets queued at the prefix pass. One survivor inverts a bank's address bit
at the macro for every access; since the sweep clears every word, it may
change no output at all. The bench got directed cases for the others: replay counters of all
eight partitions read at the end of the workload, 23 packets a feed in the
conflicts run with a 32-field copy template, credits held high across a core
reset, and messages that leave 100 to 200 bytes after their last field. With
them both bars are met. The three survivors left in the first group (a
cluster register's done flag in the first cycle of reset, descriptor write
data taken every cycle, the inverted bank address bit) change no output by
reasoning, which the command did not prove on a design this large.

Coverage of the same bench, run alone (``--only coverage``): 1,623 of 1,623
lines and 558 of 559 branches. The branch left is the reset synchronizer's
test-mode bypass, which no functional run selects. Coverage has joined the
CI set.
