Sign-off of both levels, second pass
====================================

All layouts here were built on a new machine from an empty build folder.
The partition is its sixth layout (partition-09, flow of commit a8cc43d);
the cluster's layouts are cluster-route-03 (flow of 398e8ee) and
cluster-route-04 (flow of 3a5ae1f, built with ``CLUSTER_BUILD=build/cluster-tree``
and signed off with ``-D cluster_build=build/cluster-tree``).

Partition
---------

``signoff run signoff/mdd_decoder.toml -j 6 --record``, in full, 100 min:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 622 s
   PASS  equiv        6 of 6 items passed, 1081 s
   PASS  rtl          7 of 7 items passed, 2158 s
   PASS  electrical   13 of 13 items passed, 2248 s
   PASS  slack        42 of 42 items passed, 2262 s
   PASS  routing      6 of 6 items passed, 4983 s
   PASS  power        5 of 5 items passed, 5399 s
   PASS  gatesim      24 of 24 items passed, 5668 s
   PASS  drc          3 of 3 items passed, 5726 s
   PASS  ir           2 of 2 items passed, 5913 s
   PASS  mutants      2 of 2 items passed, 6015 s
   figures: ... power_mw=81.135 period_ns=0.85333 setup_slack_ns=0.019881 hold_slack_ns=0.007099 ...
   SIGNOFF PASS mdd_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional mode, SS
     - +19.9 ps (``u_order.older[18]`` to ``u_order.u_pending.hit_q[2]``)
   * - Hold slack, FF (both modes)
     - +7.1 ps
   * - Setup slack, shift mode, SS
     - +3,710 ps
   * - Worst slew at SS
     - 240.4 ps (limit 320 ps)
   * - Static IR drop (VDD 0.22%, VSS 0.23%)
     - 0.23%, limit 1.0%
   * - Power of the workload, TT
     - 81.1 mW (macros as the specification states them)
   * - Placed cells
     - 86,581
   * - Router and DRC violations
     - 0 and 0
   * - Mutants, all and control
     - 90% (27 of 30) and 85% (17 of 20)

Cluster, cluster-route-03
-------------------------

A first ``--only slack,electrical`` run on the ECO stage's first output
failed slew at one pin (``load_slew15116/A``, 324.5 ps against 320 ps, a
243 um wire); the stage was changed (cluster-route-03 record) and the same
run then passed both checks: setup +48.3 ps, hold +3.2 ps, and
"nothing fails under the pending row" for the electrical row, which was
removed.

The full run (``-j 8 --record``) was stopped after about an hour, in DRC,
because ir had failed, the own flat clock check had failed on this layout,
and cluster-route-04 was built to replace it; DRC had finished 36 of its
478 windows by then. Every check that reported passed, except ir:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 251 s
   PASS  electrical   13 of 13 items passed, 264 s
   PASS  slack        42 of 42 items passed, 274 s
   PASS  crossings    10 of 10 items passed, 351 s
   PASS  grid         7 of 7 items passed, 357 s
   PASS  rtl          6 of 6 items passed, 1053 s
   PASS  bench        17 of 17 items passed, 1545 s
   PASS  macros       7 of 7 items passed, 1556 s
   PASS  coverage     3 of 3 items passed, 1808 s
   PASS  gatesim      24 of 24 items passed, 2022 s
   PASS  routing      6 of 6 items passed, 2147 s
   PASS  power        5 of 5 items passed, 2249 s
   PASS  clocks       16 of 16 items passed, 2352 s
   PASS  sdc          22 of 22 items passed, 2368 s
   PASS  lvs          7 of 7 items passed, 2832 s
   FAIL  ir           0 of 2 items passed, 3369 s
           fail drop/VDD: 3.49 % (at most 1.5), 24.4 mV at u_feed1 (199.776, 139.919)
           fail drop/VSS: 4.0766 % (at most 1.5), 28.5 mV at u_feed0 (63.72, 139.919)

The cluster's LVS passes for the first time. The IR figures are the first
with the partitions' own power counted: the 0.97% of the first pass came
from a partial run that had started before the partition's run ended.
From the check's current file: inside ``u_feed1`` the 123 mA that enters
the partition's M5 pins from the top's M6 straps arrives in three bands,
34 mA at its lower edge, 36 mA at its middle and 21 mA at its upper edge,
with under 6 mA in each 25 um band between; the M6 to M7 vias of the row's
lowest M6 strap carry up to 5.8 mA each. The partition's current is drawn
at the ends and the centre of its supply pins, not along them, and the
three M6 straps there carry it. ``signoff/pending`` lists the miss.

Cluster, cluster-route-04
-------------------------

``signoff run signoff/mdd_cluster.toml -D cluster_build=build/cluster-tree
-j 14 --record``, in full, 141 minutes, beside the own checks and a CI dry
run for part of it. DRC took most of it: 605 of the die's 3,024 windows of
10 um, about 6 to 10 windows a minute on 14 jobs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 87 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  structure    6 of 6 items passed, 108 s
   PASS  placement    4 of 4 items passed, 117 s
   PASS  crossings    10 of 10 items passed, 235 s
   PASS  grid         7 of 7 items passed, 338 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  parasitics   3 of 3 items passed, 369 s
   PASS  electrical   13 of 13 items passed, 370 s
   PASS  corners      11 of 11 items passed, 378 s
   PASS  slack        42 of 42 items passed, 379 s
   PASS  rtl          6 of 6 items passed, 502 s
   PASS  macros       7 of 7 items passed, 797 s
   PASS  bench        17 of 17 items passed, 936 s
   PASS  routing      6 of 6 items passed, 1655 s
   PASS  exceptions   3 of 3 items passed, 2069 s
   PASS  clocks       16 of 16 items passed, 2073 s
   PASS  constrained  19 of 19 items passed, 2073 s
   PASS  gatesim      24 of 24 items passed, 2075 s
   PASS  coverage     3 of 3 items passed, 2083 s
   PASS  sdc          22 of 22 items passed, 2087 s
   PASS  power        5 of 5 items passed, 2371 s
   PASS  mutants      2 of 2 items passed, 2650 s
   PASS  lvs          7 of 7 items passed, 3592 s
   OPEN  ir           0 of 2 items passed, 3918 s
   PASS  drc          3 of 3 items passed, 8462 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
           fail drop/VDD: 3.4903 % (at most 1.5), 24.4 mV at u_feed1 (199.776, 139.919) [open: ...]
           fail drop/VSS: 4.0764 % (at most 1.5), 28.5 mV at u_feed0 (63.72, 139.919) [open: ...]
           note: the deck ran on 605 of the die's 3024 windows; --seed draws others
           note: 432993 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF OPEN mdd_cluster (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional mode, SS
     - +7.9 ps, ``u_feed0/rec_valid`` to the enable of a split clock gate of ``g_feed[0]``'s record FIFO
   * - Hold slack, FF (both modes)
     - +6.2 ps, ``time_now[0]`` to ``time_reg[0]``
   * - Setup slack, shift mode, SS
     - +5,324 ps
   * - Worst slew, SS
     - 251.5 ps (limit 320 ps); no capacitance violation
   * - Static IR drop
     - VDD 3.49%, VSS 4.08%, limit 1.5%: open, in ``signoff/pending``
   * - Power of the workload, TT, partitions included
     - 657.9 mW
   * - Router violations, DRC rules beyond the stock ones, LVS
     - 0, 0, pass
   * - Levels
     - the partition's run says PASS on the same GDS and RTL

The verdict is SIGNOFF OPEN: every check passes but ir, which is on the
pending list. The cluster is therefore not signed off. The worst setup
path is the one that the flat timing check also finds (+3.9 ps flat,
where the partition's own flops are visible).
