Sign-off of the cluster, third pass
===================================

The cluster's layout is cluster-route-05 (flow of commit 20684fa, built with
``CLUSTER_BUILD=build/cluster-ring`` from the netlist of cluster-route-04):
the rebuilt power grid, a 36 um band, the partitions' trunk buffers fixed
on their rows and the ECO stage's setup repair and clock-net buffer (see
the run record). The partition is unchanged since its own sign-off
(partition-09, SIGNOFF PASS, ``runs/signoff-02.rst``), and the cluster
reads its views as before.

``signoff run signoff/mdd_cluster.toml -D cluster_build=build/cluster-ring -j 14 --record``,
in full, 107 min (16.9 GB at most). A first start of the same run on
``build/cluster-band`` was stopped after 9 minutes, when the flow's clock
report showed the ring clock's skew at 101.4 ps on that layout; the ECO
stage was changed and the run started again on the rebuilt ECO.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 186 s
   PASS  parasitics   3 of 3 items passed, 278 s
   PASS  electrical   13 of 13 items passed, 279 s
   PASS  slack        42 of 42 items passed, 282 s
   PASS  corners      11 of 11 items passed, 283 s
   PASS  equiv        6 of 6 items passed, 426 s
   PASS  rtl          6 of 6 items passed, 537 s
   PASS  grid         7 of 7 items passed, 781 s
   PASS  bench        17 of 17 items passed, 918 s
   PASS  clocks       16 of 16 items passed, 1404 s
   PASS  sdc          22 of 22 items passed, 1409 s
   PASS  macros       7 of 7 items passed, 1440 s
   PASS  gatesim      24 of 24 items passed, 1452 s
   PASS  coverage     3 of 3 items passed, 1520 s
   PASS  power        5 of 5 items passed, 1600 s
   PASS  routing      6 of 6 items passed, 1887 s
   PASS  mutants      2 of 2 items passed, 1971 s
   PASS  lvs          7 of 7 items passed, 2663 s
   OPEN  ir           0 of 2 items passed, 2978 s
           note: static, with ideal supplies: VDD at the 2145 points of power.sources; VSS at the 1770 points of power.sources
   PASS  drc          3 of 3 items passed, 6422 s
           note: the deck ran on 605 of the die's 3024 windows; --seed draws others
           note: 1721143 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... synth_cells=16661 ... power_mw=657.6 period_ns=0.85333 setup_slack_ns=0.010897 hold_slack_ns=0.0063 ...
   SIGNOFF OPEN mdd_cluster (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-route-04 (signoff-02)
     - cluster-route-05
   * - Setup slack, functional mode, SS
     - +7.9 ps
     - +10.9 ps
   * - Hold slack, FF
     - +6.2 ps
     - +6.3 ps
   * - Static IR drop, VDD / VSS (limit 1.5%)
     - 3.49% / 4.08%
     - 1.53% / 1.55%
   * - Power of the workload, TT
     - 657.9 mW
     - 657.6 mW
   * - Placed top cells
     - 34,713
     - 32,335
   * - Router violations
     - 0
     - 0
   * - DRC
     - pass (605 windows)
     - pass (605 windows)

The worst IR nodes are the partitions' own load nodes: for VDD the south
row's (``u_feed1`` 0.68928 V), for VSS the west and east columns'
(``u_feed0`` 10.86 mV, ``u_feed4`` 10.60 mV). The pending row was updated
with these figures.

Setup at sign-off (+10.9 ps) is 15.6 ps below the ECO stage's own figure
(+26.5 ps), against 6.5 ps on cluster-route-04. The stage saw +25.2 ps
before its edit, above its 10 ps setup margin, so it repaired no setup. The stock markers that DRC leaves unjudged rose from 432,993 to
1,721,143 with the denser grid; their rules were not broken down in this
pass. Mutants: 90% (27 of 30) of all and 85% (17 of 20) of control, the
same survivors' kinds as before.
