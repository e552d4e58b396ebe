Sign-off of cluster-route-08 from a clean checkout
==================================================

``make signoff SIGNOFF_FLAGS=--record`` was started in a fresh clone at
78fa89c, with ``build/`` a link to an empty folder. Both layouts were built
from the RTL and the partition's sign-off ran to its end beside the
cluster's layout. The cluster's own sign-off then started, but could not
finish within the working session, which ends all runs, so it was stopped
after four minutes. In its place the cluster was signed off in the same
clone, on the same layout, with every check but the design rule check
(``--only`` with all the other groups, twelve jobs), because the rule check
alone took most of the cluster's 126 minutes in signoff-05. The own checks
ran on the same files. The machine was shared with other runs throughout,
so the times below are long.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - Partition layout and views (as partition-10)
     - 6
     - same database as partition-10
   * - Partition sign-off, beside the cluster's layout
     - 137
     - SIGNOFF PASS, 28 checks
   * - Cluster layout, both ECO rounds (cluster-route-08)
     - 20
     - same ECO reports as in the working tree
   * - Cluster sign-off in full
     - 4
     - stopped
   * - Cluster sign-off without ``drc``
     - see below
     - see below

Partition
---------

The partition's database is the one of partition-10 (its layout did not
change), and the sign-off gave the same slack. The die-area goal now in the
locked limits passes.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 610 s
   PASS  equiv        6 of 6 items passed, 1539 s
   PASS  slack        42 of 42 items passed, 2114 s
   PASS  bench        17 of 17 items passed, 6413 s
   PASS  coverage     3 of 3 items passed, 6534 s
   PASS  power        5 of 5 items passed, 7257 s
   PASS  gatesim      24 of 24 items passed, 7732 s
   PASS  ir           2 of 2 items passed, 7916 s
   PASS  drc          3 of 3 items passed, 7952 s
   PASS  mutants      2 of 2 items passed, 8224 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mdd_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Partition figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, hold slack at FF
     - +29.1 ps, +7.6 ps
   * - Die area (goal at most 31,500 um2)
     - 31,407 um2
   * - Static IR drop
     - 0.23% (1.62 mV)
   * - Power on the workload, of it macros
     - 79.9 mW, 59.7 mW

Cluster
-------

``signoff run signoff/mdd_cluster.toml -j 12 --only`` with every group but
``drc`` and ``record``, in the same clone, on cluster-route-08, 87 min:
SIGNOFF PARTIAL, 28 checks passed, none failed, ``drc`` not run. The
die-area goal passes.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 296 s
   PASS  lvs          7 of 7 items passed, 2044 s
   PASS  bench        17 of 17 items passed, 2600 s
   PASS  coverage     3 of 3 items passed, 2702 s
   PASS  power        5 of 5 items passed, 4018 s
   PASS  mutants      2 of 2 items passed, 4941 s
   PASS  ir           2 of 2 items passed, 5217 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PARTIAL mdd_cluster (not signed off): 28 passed; not applicable: frozen, antenna, rebuilt, faults; not run: drc, record

.. list-table:: Cluster figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, hold slack at FF
     - +47.2 ps, +8.3 ps
   * - Die area (goal at most 300,000 um2)
     - 299,560 um2 (535.5 x 559.4 um)
   * - Static IR drop at the top
     - 1.23% (8.6 mV)
   * - Power on the workload, of it macros and partitions
     - 648.8 mW, 639.5 mW

What is not judged: the cluster's design rule check on this layout, so the
cluster at rev_a is not signed off on cluster-route-08 (signoff-05 signed
off cluster-route-07). ``runs/signoff.csv`` was not rewritten by this run.
