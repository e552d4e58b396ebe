Sign-off of partition-11 and cluster-route-09, both steppings, in order
======================================================================

This record finishes what signoff-07 left open, on the same layouts and in
the same clone: the layouts of both steppings built there from the tree of
9268838 (runs partition-11, partition-rev_b-02 and cluster-route-09), and
the sign-off runs on the tree of 785a51b, whose synthesized netlist is the
same. Each run was started with ``signoff run SIGNOFF.toml --record`` in that
clone. The partition's run at ``rev_a`` is signoff-07's second run, which
passed every check. The three other runs were started after it had ended,
and each cluster run after its partition's, so that the levels check finds
the partition's finished run on the GDS that the cluster holds.

The cluster's run at ``rev_a`` (9 jobs) and the partition's at ``rev_b`` (5
jobs) ran side by side. Free memory fell to 4.0 GB in their first ten
minutes and stayed above it. The cluster's run at ``rev_b`` (6 jobs) started
when the partition's at ``rev_b`` had passed.

Results
-------

.. code-block:: text

   SIGNOFF PASS mdd_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mdd_decoder_rev_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mdd_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mdd_cluster_rev_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The cluster at ``rev_a`` now passes levels as part of its run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6472 s
         note: the deck ran on 605 of the die's 3024 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=16702 die_area_um2=2.9956e+05 power_mw=647.2 setup_slack_ns=0.001475 hold_slack_ns=0.007654

``rev_b``'s partition passes the frozen check within the ECO's own table,
and ``rev_b``'s cluster, built from the frozen top, passes it with no
change in any of its 25 items:

.. code-block:: text

   mdd_decoder_rev_b:
   PASS  frozen       6 of 6 items passed, 249 s
         note: placement: frozen.except allows 76 changes
         note: clock_tree: frozen.except allows 8 changes
   mdd_cluster_rev_b:
   PASS  frozen       25 of 25 items passed, 206 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition ``rev_a``
     - Partition ``rev_b``
     - Cluster ``rev_a``
     - Cluster ``rev_b``
   * - Setup slack at SS (ps)
     - +43.7
     - +43.7
     - +1.5
     - +1.5
   * - Hold slack at FF (ps)
     - +6.3
     - +6.3
     - +7.7
     - +7.7
   * - Die area (um2)
     - 31,407
     - 31,407
     - 299,560
     - 299,560
   * - Synthesized cells
     - 71,689
     - 71,015
     - 16,702
     - 16,702
   * - Static IR drop, worse rail (limit 1.0% and 1.5%)
     - 0.21%
     - 0.21%
     - 1.23% (VSS), VDD 0.89%
     - 1.23% (VSS), VDD 0.89%
   * - Power on the workload at TT (mW), of it macros
     - 79.7, 59.6
     - 79.7, 59.6
     - 647.2, 637.7
     - 647.1, 637.6
   * - Lines and branches covered
     - 100%, 99.8%
     - 100%, 99.8%
     - 100%, 99.8%
     - 100%, 99.8%
   * - Mutants caught, all and control
     - 93.3%, 85.0%
     - 90.0%, 90.0%
     - 86.7%, 85.0%
     - 86.7%, 85.0%

The cluster's thinnest setup path, at both steppings, is the one named in
signoff-07, from ``u_feed0``'s ``pkt_start`` to a stamp queue entry's clock
gate, and its thinnest hold path at FF runs from the ``time_now`` port to
``time_reg``. The one branch left uncovered at both levels is the reset
synchronizer's ``cond_then`` at line 23, as before. The cluster's DRC at
``rev_b`` took 9,810 s on 6 jobs, against 6,472 s on 9 at ``rev_a``.

Surviving mutants
-----------------

These runs used the bench of 785a51b. The bench that followed is not in
them: a counter check of every feed, the crossbar monitor's
rotating-priority and single-read checks, conflicts and drain with the
monitor bound on both steppings, and the forced reset skew run at six and
nine cycles late. Verification, Survivors of the present draws, gives the
outcome of each survivor with that bench.

The partition at ``rev_b`` listed mutants 15 (the one-byte length's bit 14),
19 (bit 2 of the age order's second round stuck at 0) and 20 (bit 21 of a
descriptor copy's write data) over all modules, and 93 (``rq_push`` in
engine 0's skid) and 97 (bit 14 of the record counter) in the control draw.
Mutant 19 lies in ``rev_b``'s own age order; it changes grants and not
records, and the monitor-bound conflicts and drain runs catch it. The
cluster at ``rev_a`` listed 13, 16, 23 and 28 over all modules, and 93, 102
(the prefix pass's limit of packets in its table stuck open) and 104 (engine
2's second drain choice stuck at 1) in the control draw. signoff-07 gave the
same two percentages, and its record named only the first five survivors.
The cluster at ``rev_b`` lists the same seven, with 23 and 28 numbered 24
and 29 there. Mutants 102 and 104 are the six-packet limit and the second
drain choice that Verification discusses under Mutants, there numbered 103
and 105.

The cluster's run at ``rev_b`` notes that its design's own bench alone
catches 83.3% of the draw over all modules and 80.0% of the control draw
("which is what binds at a release"). Mutants 23 (the age order's
``late_first``) and 95 (the order unit's ``retired[1]``) are caught only by
the extra bench's replay_contention and flush_tail, so a run with
``--release`` would fail the 85% bar over all modules at ``rev_b``. No such
run was made.

After the runs, ``signoff run signoff/mdd_decoder.toml --only
lock,design,bench,coverage,mutants`` in a clone of 44258dc, with the
netlist of these layouts, judged the bench that came after them (no
sign-off, since the run covers five checks). It caught mutant 97, which the
counter check of every feed now reads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3005 s
         note: survivor 14 (all): rtl/mdd_prefix_header.sv:99: bit 14 of '15'(length) + 15'd1' stuck at 0, ...
         note: survivor 19 (all): rtl/mdd_sram_descriptor.sv:12: u_regs.desc_wdata[21] inverted at pin wd_in ...
         note: survivor 93 (control): rtl/mdd_engine.sv:391: g_engine[0].u_engine.rq_push stuck at 1 ...
         note: survivor 99 (control): rtl/mdd_bank_arbiter.sv:53: '|grant' stuck at 1, ...
   mutants all: 93.333 % (at least 85), 28 of 30 caught
   mutants control: 90 % (at least 70), 18 of 20 caught
   coverage lines: 100 % (at least 90), 1542 of 1542 covered
   coverage branches: 99.812 % (at least 90), 530 of 531 covered

CI's run of the same checks on the cluster at 44258dc passed with the seven
survivors above.

Not run
-------

The flat checks and the scan, reset, utilization and Vt checks of ``rev_b``
are in own-checks-08. The deck ran on the windows that the command draws,
not on the whole die.
