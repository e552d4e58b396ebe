Sign-off of both levels, first pass
===================================

The layouts are the partition's fifth layout of partition-08 and the
cluster's cluster-route-02, both built from commit 7b02fdf. The partition
ran ``signoff run signoff/mdd_decoder.toml -j 8 --record`` in full. The
cluster's full run (``-j 6 --record``) was stopped after 28 minutes, when
the machine ran short of memory with three heavy jobs on it; its remaining
checks were then run in two parts on the same layout (``--only``), and
bench, coverage and mutants of the cluster ran in CI on the same RTL and
bench.

Partition
---------

The partition passes every check that applies to it: 28 passed, and
frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels, faults and
record (written to ``runs/signoff.csv``) have nothing to judge.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 351 s
   PASS  lvs          7 of 7 items passed, 645 s
   PASS  equiv        6 of 6 items passed, 563 s
   PASS  electrical   13 of 13 items passed, 1182 s
   PASS  slack        42 of 42 items passed, 1202 s
   PASS  rtl          7 of 7 items passed, 3197 s
   PASS  routing      6 of 6 items passed, 3769 s
   PASS  drc          3 of 3 items passed, 4568 s
   PASS  gatesim      24 of 24 items passed, 4656 s
   PASS  mutants      2 of 2 items passed, 4901 s
   PASS  power        5 of 5 items passed, 5565 s
   SIGNOFF PASS mdd_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional mode, SS
     - +53.3 ps
   * - Hold slack, FF (both modes)
     - +6.7 ps
   * - Setup slack, shift mode, SS
     - +3,683 ps
   * - Static IR drop (VDD 0.22%, VSS 0.24%)
     - 0.24%, limit 1.0%
   * - Power of the workload
     - 81.2 mW (macros as the specification states them)
   * - Placed cells, utilization
     - 86,340, 59.9%
   * - Router and DRC violations
     - 0 and 0
   * - Mutants, all and control
     - 90% (27 of 30) and 85% (17 of 20)
   * - Coverage, lines and branches
     - 100% and 99.8%

Cluster
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - lock, size, structure, placement, design, equiv, crossings, grid, parasitics, slack, corners
     - pass
     - full run, stopped after 28 minutes
   * - electrical
     - fail: slew at 8 pins (below)
     - the same
   * - bench, coverage, mutants
     - pass (27 of 30, 17 of 20)
     - CI function step at 7b02fdf
   * - macros, power, exceptions, clocks, constrained, gatesim, sdc, routing, ir (VDD 0.77%, VSS 0.97%, limit 1.5%)
     - pass
     - ``--only`` run on the same layout
   * - levels
     - pass (the partition's run judged this GDS)
     - ``--only levels``, after the partition's run ended; the earlier
       partial run had started before it and failed the check
   * - drc, lvs
     - not completed: the run was stopped unfinished at the end of the
       session (478 DRC windows written, none judged)
     - ``--only drc,lvs``

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1656 s
           fail slew/func/SS: 8 pins over; worst load_slew32458/A 0.3395 ns (at most 0.32), u_feed7/ring_out_data[1] 0.3395 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 1663 s
           note: timed by the project's Liberty views as given, not flat: mdd_decoder
   PASS  corners      11 of 11 items passed, 1663 s

The slew misses are all on ``ring_out_data[1]`` of partitions 3, 5, 6 and 7
and on the top's first buffer after it (19.5, 4.0, 3.0 and 1.1 ps over at
SS). The partition's output drives the top's ring wire to the next
partition; its own sign-off judges that pin against a 4 fF load. The fix is
a buffer beside each pin, by an ECO on the routed top, or a stronger output
buffer on the ring outputs in the partition.

Not run: the cluster's rtl check (the partition's passed, and the top's
equiv passed), its DRC and LVS to the end, and a single full cluster run.
