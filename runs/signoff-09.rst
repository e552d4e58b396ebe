Release runs of partition-11 and cluster-route-09, both steppings
=================================================================

The layouts are those of signoff-07 and signoff-08, built from the tree of
9268838 (runs partition-11, partition-rev_b-02 and cluster-route-09), in the
same build folder. These runs are on a fresh clone of 1cc06b5, whose RTL is
that of 785a51b and whose bench adds what came after signoff-08: the
counter check of every feed, the crossbar monitor's checks (which the
sign-off's netlist does not bind), and the conflicts run beginning with the
replay contention traffic, held on ``rev_b`` to six replays a partition by
``MDD_REV_B``, which ``rev_b``'s design files now give the bench. Each run
was ``signoff run SIGNOFF.toml --release`` in that clone, so the mutant
bars count the design's own bench alone, nothing may be on the pending
list, and the record check compares the figures with ``runs/signoff.csv``
(a release cannot write it).

The partitions ran side by side (7 and then 6 jobs), each cluster after its
partition (8 jobs at ``rev_b``, 14 at ``rev_a`` once ``rev_b``'s had
ended). Three starts were lost to memory and started again: ``rev_b``'s
partition, killed by the kernel when a CI run began beside the two
partition runs; ``rev_a``'s partition, stopped when free memory fell
under 2.5 GB with both partitions in their simulation checks; and a start
of ``rev_b``'s cluster that followed the lost partition run and was stopped
by hand. A start of ``rev_a``'s cluster on 7 jobs was stopped after seven
minutes and started again on 14.

Results
-------

.. code-block:: text

   SIGNOFF PASS mdd_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mdd_decoder_rev_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mdd_cluster_rev_b: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mdd_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level and stepping passes the release bars. The record check, which a
run with ``--record`` leaves out, now passes too (20 figures at the
partition, 19 at the cluster).

``rev_b``'s cluster now catches 26 of the 30 mutants over all modules with
the design's own bench (83.3% in signoff-08), and the run names the
conflicts run for both mutants that only the extra bench caught before:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4613 s
   mutants all: 86.667 % (at least 85), 26 of 30 caught
   mutants control: 85 % (at least 70), 17 of 20 caught
   23,all,caught,test=conflicts,".../mdd_age_order.sv:27: 'head_tag > TAG_W'(e)' stuck at 0 ... u_feed2.u_xbar.u_age_order.late_first"
   95,control,caught,test=conflicts,".../mdd_order.sv:111: u_feed2.u_order.retired[1] inverted ..."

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
     - 1.23%
     - 1.23%
   * - Power on the workload at TT (mW)
     - 79.7
     - 79.7
     - 647.2
     - 647.1
   * - Lines and branches covered
     - 100%, 99.8%
     - 100%, 99.8%
     - 100%, 99.8%
     - 100%, 99.8%
   * - Mutants caught by the design's bench, all and control
     - 93.3%, 90.0%
     - 90.0%, 95.0%
     - 86.7%, 85.0%
     - 86.7%, 85.0%
   * - Longest bench run (core cycles)
     - 16,268
     - 18,001
     - 16,268
     - 18,001

The layouts are unchanged, so the layout figures equal signoff-08's; the
partition at ``rev_a`` times 0.005 ps better at SS (+43.691 against
+43.686 ps) and counts 32 more timed endpoints, within the record's bounds.
The longest bench run is conflicts, which is 16,268 core cycles at ``rev_a``
and 18,001 at ``rev_b`` with the replay contention traffic (12,344 and 12,332 before);
the twelve runs take 22 to 24 s of simulation in all.

Surviving mutants
-----------------

The partition at ``rev_a`` keeps 14 and 19 over all modules and 93 and 99
in the control draw; 97 (bit 14 of the record counter) is caught by the
counter check. At ``rev_b`` it keeps 15, 19 and 20, and 93 in the control
draw. The cluster at ``rev_b`` keeps 13, 16, 24 and 29, and 93, 102 and
104 in the control draw, the same places as in signoff-08. The cluster at ``rev_a`` keeps 13, 16, 23 and 28, and 93, 102 and 104,
as in signoff-08.
Verification, Survivors of the present draws, gives the outcome of each.

Not run
-------

The own checks (scan shift, flat timing, flat clock, reset spread, flat IR
drop, utilization, Vt mix) read only the layouts, which are unchanged, and
stand from own-checks-07 and own-checks-08. The deck ran on the windows
that the command draws (65 of 325 at the partition, 605 of 3,024 at the
cluster), not on the whole die.
