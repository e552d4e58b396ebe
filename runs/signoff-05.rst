Sign-off of both levels from a clean checkout, in one go
========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone at 9b44799,
in 244.9 min with exit status 0,
with ``build/`` a link to an empty folder, and ran to its end without a
stop or a hand-made step: both layouts from the RTL (eight threads), the
partition's sign-off on six cores beside the cluster's layout, the
cluster's sign-off on fourteen, then ``make -k own-checks``
(``runs/own-checks-05.rst``). The clone's copy of ``runs/signoff.csv``,
which ``--record`` rewrote, was taken over unchanged.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
   * - Partition layout and views (partition-10)
     - 03:51
     - 6
   * - Partition sign-off, beside the cluster's layout
     - 03:58
     - 97.6
   * - Cluster layout, both ECO rounds (cluster-route-07)
     - 03:58
     - 13
   * - Cluster sign-off
     - 05:36
     - 126
   * - Own checks
     - 07:42
     - 18

Between the layouts and the sign-off runs, the slack and electrical checks
alone (``--only``, with their own output folders) were run on both levels
as previews; they gave the same slack as the full runs.

Partition
---------

SIGNOFF PASS, 28 checks; the excerpt and the figures are in the run
record (``runs/partition-10.rst``).

Cluster
-------

``signoff run signoff/mdd_cluster.toml -j 14 --record`` on cluster-route-07,
in full, 126 min: SIGNOFF PASS, 28 checks.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 363 s
   PASS  electrical   13 of 13 items passed, 379 s
   PASS  slack        42 of 42 items passed, 384 s
   PASS  bench        17 of 17 items passed, 792 s
   PASS  rtl          6 of 6 items passed, 803 s
   PASS  clocks       16 of 16 items passed, 1727 s
   PASS  gatesim      24 of 24 items passed, 1740 s
   PASS  power        5 of 5 items passed, 1918 s
   PASS  mutants      2 of 2 items passed, 2173 s
   PASS  routing      6 of 6 items passed, 2507 s
   PASS  lvs          7 of 7 items passed, 3011 s
   PASS  ir           2 of 2 items passed, 3571 s
           note: static, with ideal supplies: VDD at the 2640 points of power.sources; VSS at the 2220 points of power.sources
   PASS  drc          3 of 3 items passed, 7274 s
           note: the deck ran on 605 of the die's 3024 windows; --seed draws others
           note: 2402505 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... wire_length_um=9.1983e+05 power_mw=648.99 period_ns=0.85333 setup_slack_ns=0.024283 hold_slack_ns=0.006119 ...
   SIGNOFF PASS mdd_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-route-06 (signoff-04)
     - cluster-route-07 (this run)
   * - Setup slack, functional mode, SS
     - +9.9 ps
     - +24.3 ps, ``g_feed[2].u_stamp_queue.head_q[3]`` to ``u_merge0.ahead_12``
   * - Hold slack, FF
     - +5.3 ps
     - +6.1 ps, ``rx_tvalid[1]`` to ``u_feed1/rx_tvalid``
   * - Port registers of ``clk_core`` from their mean, SS
     - not recorded
     - 15.0 ps at most (limit 42.7 ps), 581 registers
   * - Worst slew, SS
     - under 320 ps
     - 267.9 ps
   * - Static IR drop at the top, VDD / VSS (share 1.5%)
     - 0.91% / 1.26%
     - 0.90% / 1.23%
   * - Power of the workload, TT
     - 658.1 mW
     - 649.0 mW
   * - Wire length
     - 867,952 um
     - 919,830 um
   * - DRC markers of stock rules, not judged
     - 2,400,918 in 15 rules
     - 2,402,505 in 16 rules

The wire length grew by 6%; it was not broken down by net class. The
stock markers that DRC leaves unjudged now fall into 16 rules against 15;
which rule was added was not looked up. Coverage is lines 100% and
branches 558 of 559, the reset synchronizer's branch as before. Mutants:
27 of 30 and 17 of 20 in control, with the survivors of signoff-04 (13, 22
and 27, and 93, 103 and 105 in control).
