Sign-off of partition-11 and cluster-route-09, both steppings
=============================================================

The layouts of both steppings were built with ``make layouts``, ``make
synth-rev_b eco-mdd_decoder`` and ``make cluster-rev_b`` in a fresh clone
with ``build/`` an empty folder (the tree of 9268838; runs partition-11 and
cluster-route-09). Each level was then signed off with ``signoff run
SIGNOFF.toml --record`` in that clone. The machine's 47 GB of memory held
two sign-offs side by side but not three: two earlier starts (the cluster's
and rev_b's partition) were stopped when free memory fell under 2.5 GB, and
started again.

Partition, rev_a
----------------

The first run, on the tree of 9268838, passed 27 checks and failed one:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 5853 s
         fail synth/test=workload: fails from seed1: %Error: mdd_ring_node.sv:273: Assertion failed in mdd_tb.dut.u_ring_node.round_trip
   SIGNOFF FAIL mdd_decoder (not signed off): 27 passed; failed: gatesim

The gate-level runs start from a random state, and the ring node's new
round-trip assertion judged the power-up values of ``launch``, ``busy`` and
the synchronized ring reset at the first ``clk_ring`` edge, before the
reset synchronizer had seen its reset. The assertion now waits for the
node's first ring reset and stands outside synthesis (785a51b); the
synthesized netlist is byte for byte the same, so the layout stands. The
second full run, on 785a51b, passed every check:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 5232 s
   PASS  mutants      2 of 2 items passed, 5582 s
         note: survivor 14 (all): rtl/mdd_prefix_header.sv:99: bit 14 of '15'(length) + 15'd1' stuck at 0
         note: survivor 19 (all): rtl/mdd_sram_descriptor.sv:12: u_regs.desc_wdata[21] inverted at pin wd_in
         note: survivor 93 (control): rtl/mdd_engine.sv:391: g_engine[0].u_engine.rq_push stuck at 1
         note: survivor 97 (control): rtl/mdd_order_output.sv:96: u_order.u_output.count_records[14] inverted
         note: survivor 99 (control): rtl/mdd_bank_arbiter.sv:53: '|grant' stuck at 1
   SIGNOFF PASS mdd_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of the first run below, written to
``runs/signoff.csv`` by ``--record``. The five surviving mutants are listed
misses; none of them was looked into in this session.

Figures (the same in both runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, hold slack at FF and SS
     - +43.7 ps, +6.3 ps, +20.6 ps
   * - Die area (goal at most 31,500 um2)
     - 31,407 um2, utilization 59.6%
   * - Static IR drop
     - 0.21% (1.44 mV)
   * - Power on the workload, of it macros
     - 79.7 mW, 59.6 mW
   * - Coverage, mutants
     - lines 100%, branches 99.8%; 93.3% (all), 85.0% (control)

Partition, rev_b; cluster, rev_a and rev_b
------------------------------------------

rev_b's partition passed design, frozen (6 of 6 items, 86 placement and 8
clock tree changes allowed on the earlier layouts, 76 and 8 here), LVS,
crossings, equiv, slack and corners on starts that were each stopped for
memory; it has no complete run in this record.

The cluster at rev_a was started three times. The second start, on the tree
of 9268838, passed 13 checks in three hours before it was stopped for
memory beside the partition's run and the flat checks:

.. code-block:: text

   PASS  lock, size, structure, placement, design, crossings, equiv,
         parasitics, electrical, slack (42 of 42), corners, lvs, grid

The third start, on 785a51b with 10 jobs, passed every check it reached
in 5,496 s, among them bench, coverage, gatesim (24 of 24 items) and
mutants:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3810 s
   PASS  gatesim      24 of 24 items passed, 4141 s
   PASS  routing      6 of 6 items passed, 4692 s
   PASS  mutants      2 of 2 items passed, 5496 s
         note: survivor 13 (all): rtl/mdd_cluster_regs.sv:48: g_feed[0].u_record_fifo.reset_n stuck at 1
         note: survivor 16 (all): rtl/mdd_cluster.sv:92: able_count[2] inverted
         note: survivor 23 (all): rtl/mdd_decoder_regs.sv:67: u_feed6.u_ring_node.access_valid stuck at 1
         note: survivor 28 (all): rtl/mdd_sram_bank.sv:12: u_feed4.u_xbar.g_bank[0].u_bank.addr[0] inverted
         note: survivor 93 (control): rtl/mdd_prefix.sv:358: 'chunk_issue && (stream_left != '0)' stuck at 1

Survivor 16 is the credit hold-off's counter, which no bench run can see
(the reset spread check covers the hold-off's length). The run then ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6854 s
         note: the deck ran on 605 of the die's 3024 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
         fail mdd_decoder: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL mdd_cluster (not signed off): 28 passed; failed: levels
   figures: synth_cells=16702 die_area_um2=2.9956e+05 setup_slack_ns=0.001475 hold_slack_ns=0.007654

The cluster's run started while the partition's second run was in progress,
so the partition's run folder held no finished PASS for that GDS when the
cluster's run read it. ``signoff run signoff/mdd_cluster.toml --only levels``
after both had ended passed (1 of 1 items). The cluster is not signed off by
one run on this layout; its run has to be repeated after the partition's,
which is the order of ``make signoff``. Its setup slack, +1.5 ps at SS, is
the path from a partition's ``pkt_start`` register to a stamp queue clock
gate that the flat check also reads as the thinnest (+2.4 ps).

rev_b's partition run had passed frozen, LVS, crossings and equiv when the
session ended; rev_b's cluster was not run.
