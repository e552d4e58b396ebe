Sign-off of both levels from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone at 475f51b,
with ``build/`` a link to an empty folder: both layouts from the RTL
(eight threads), the partition's sign-off on six cores beside the cluster's
layout, then the cluster's. What followed, in order:

1. The cluster's sign-off of that run was stopped after about ten minutes,
   because ``signoff/pending`` still held the IR row that cluster-route-05
   needed, while the grid model put the new grid within the share, and the
   command fails a pending row under which nothing fails (a trial on a
   scratch copy of the checkout showed that failure: ``fail pending/*:
   nothing fails under the pending row``). The row was removed (commit
   e1f6918) and the clone brought to that commit.
2. The cluster's sign-off, started again on the same build, failed slew and
   setup (below) and was stopped after 35 minutes. The cluster's layout got
   a second ECO round on sign-off's parasitics (commit 1b79135), and
   ``make cluster-layout`` in the same clone rebuilt the cluster from its
   first ECO round on (9 min 43 s); the partition and the cluster's
   placement and routing were not rebuilt.
3. A run of the slack and electrical checks alone passed on the result,
   and the cluster's full sign-off ran, followed by ``make -k own-checks``
   (``runs/own-checks-04.rst``).

So ``make signoff`` ran from a clean checkout through both layouts and the
partition's sign-off in one go; the cluster's part was finished by hand
with the same commands, as above.

Partition
---------

``signoff run signoff/mdd_decoder.toml -j 6 --record``, 94.6 min beside
the cluster's layout: SIGNOFF PASS, 28 checks. The partition's flow is
unchanged since partition-09, and all 18 figures that it records in
``runs/signoff.csv`` came out unchanged (setup +19.9 ps, hold +7.1 ps,
81.1 mW).

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 600 s
   PASS  electrical   13 of 13 items passed, 1623 s
   PASS  slack        42 of 42 items passed, 1630 s
   PASS  equiv        6 of 6 items passed, 1778 s
   PASS  clocks       22 of 22 items passed, 3742 s
   PASS  routing      6 of 6 items passed, 4150 s
   PASS  bench        17 of 17 items passed, 4486 s
   PASS  coverage     3 of 3 items passed, 4576 s
   PASS  gatesim      24 of 24 items passed, 5112 s
   PASS  power        5 of 5 items passed, 5201 s
   PASS  drc          3 of 3 items passed, 5320 s
   PASS  mutants      2 of 2 items passed, 5618 s
   PASS  ir           2 of 2 items passed, 5673 s
   SIGNOFF PASS mdd_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its notes are those of signoff-02: DRC on 65 of 325 windows with 42,874
markers of 12 stock rules not judged; equivalence with 3 of 51,617 compare
points resting on 20,000 random cycles (``u_order.u_pending.hit_q[0..2]``);
the same six surviving mutants (14, 19, 29; 93, 97, 99 in the control draw).

Cluster, first run (stopped)
----------------------------

``signoff run signoff/mdd_cluster.toml -j 14 --record`` on cluster-route-06
as ``make signoff`` left it (the first ECO round alone), from commit
e1f6918. It was stopped after 35 minutes, with 21 checks passed and two
failed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 276 s
           fail slew/func/SS: 6 pins over; worst rebuffer19413/A 0.3699 ns (at most 0.32), load_slew16597/A 0.3613 ns (at most 0.32)
           (the same six pins in every mode and corner, 0.3536 to 0.3699 ns)
   FAIL  slack        41 of 42 items passed, 279 s
           fail setup/func/SS: -0.011067 ns (at least 0), u_feed0/rec_data[180] to g_feed[0].u_record_fifo.g_entry[1].record[180]$_DFF_P_/D; 4 of 19045 endpoints miss, by 0.02158 ns in all
   PASS  ...    lock, size, structure, placement, design, crossings, parasitics,
                corners, grid, rtl, equiv, bench, macros, exceptions, clocks,
                constrained, sdc, gatesim, coverage, power, mutants

The cause and the second ECO round that answers it are in the run record
(cluster-route-06). The ir, routing, lvs and drc checks had not reported
when the run was stopped.

Cluster, full run
-----------------

``signoff run signoff/mdd_cluster.toml -j 14 --record`` on cluster-route-06
after its second ECO round (clone at 1b79135), in full, 121 min:
SIGNOFF PASS, 28 checks.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 292 s
   PASS  electrical   13 of 13 items passed, 293 s
   PASS  slack        42 of 42 items passed, 298 s
   PASS  equiv        6 of 6 items passed, 472 s
   PASS  bench        17 of 17 items passed, 661 s
   PASS  clocks       16 of 16 items passed, 1574 s
   PASS  power        5 of 5 items passed, 1868 s
   PASS  gatesim      24 of 24 items passed, 2023 s
   PASS  mutants      2 of 2 items passed, 2485 s
   PASS  routing      6 of 6 items passed, 2572 s
   PASS  lvs          7 of 7 items passed, 3146 s
   PASS  ir           2 of 2 items passed, 3723 s
           note: static, with ideal supplies: VDD at the 2640 points of power.sources; VSS at the 2220 points of power.sources
   PASS  drc          3 of 3 items passed, 7252 s
           note: the deck ran on 605 of the die's 3024 windows; --seed draws others
           note: 2400918 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=658.07 period_ns=0.85333 setup_slack_ns=0.009914 hold_slack_ns=0.005333 ...
   SIGNOFF PASS mdd_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-route-05 (signoff-03)
     - cluster-route-06
   * - Setup slack, functional mode, SS
     - +10.9 ps
     - +9.9 ps
   * - Hold slack, FF
     - +6.3 ps
     - +5.3 ps
   * - Static IR drop at the top, VDD / VSS (share 1.5%)
     - 1.53% / 1.55%
     - 0.91% / 1.26%
   * - Power of the workload, TT
     - 657.6 mW
     - 658.1 mW
   * - Wire length
     - 860,985 um
     - 867,952 um
   * - DRC markers of stock rules, not judged
     - 1,721,143
     - 2,400,918

The IR figures are within 0.05 points of the grid model's 0.86% and 1.26%.
The stock markers that DRC leaves unjudged grew again with the denser
grid; their rules were not broken down. Setup at SS is the second round's
sizing result on sign-off's parasitics (+9.9 ps there); hold at FF is
+5.3 ps in both modes, against +7.1 ps in the ECO stage's own figures.
Mutants: 27 of 30 (25 caught, 2 hung) and 17 of 20 in control (16
caught, 1 hung) failed their runs, as in signoff-03; the survivors are 13,
22 and 27, and 93, 103 and 105 in control.
