Cluster on partition-11, with a third ECO round
===============================================

The top's RTL changed after cluster-route-08: the record FIFOs' first
credits and the cluster's ring node wait for ``core_able``, which now rises
at the eighth core edge after the top's release (three more flops), and the
ring node takes frames back to back. The cluster was built in the same
fresh clone as partition-11.

The first ECO round, on the stage's own extraction, ended at setup
+18.0 ps and hold +6.5 ps at the first build, with 38 slew buffers, two
delay buffers ahead of partition pins and one cell ahead of the top's tree
root (gap 2.3 ps to the partitions' mean sink arrival). The second round,
on the sign-off's parasitics of that layout, buffered three nets, moved the
top's flops to within 4.9 ps of the partitions' mean and padded five hold
ends, and then reported the same far-end slews after the edit as before it
(383.4 and 354.8 ps). A net that the edit splits keeps the sign-off's
parasitics of the whole wire on the half that keeps its name, and the
stage's own extraction in the same session does not replace them. Judged
in a session of its own, the two nets were cured, but a hold buffer of the
round drove 379.4 ps into a stamp queue flop's scan input.

The second round is now judged by a third, on the stage's own extraction,
which buffers any net within the slew margin and leaves the clock balance
as it is:

.. code-block:: text

   Nets within 5% of the slew limit at SS: 1
     buffer eco_slew37646 on net37464 at {279.39 554.04}, driver hold37642/Y, 379.4 ps at g_feed[2].u_stamp_queue.g_entry[5].stamp[52]$_DFF_P_/SI
   After the ECO (1 slew buffers)
     setup WNS 23.6 ps, hold WNS 6.8 ps
     slew violations: 0
     capacitance violations: 0

.. list-table::
   :header-rows: 1

   * - Round
     - Parasitics
     - Slew buffers
     - Setup WNS after (ps)
     - Hold WNS after (ps)
   * - 1
     - own extraction
     - 38
     - +18.0
     - +6.5
   * - 2
     - sign-off's SPEF of round 1
     - 3 (and 5 hold buffers)
     - judged by round 3
     - judged by round 3
   * - 3
     - own extraction
     - 1
     - +23.6
     - +6.8

The frozen top of rev_b (``make cluster-rev_b``) reuses this database with
rev_b's partition views, and its DEF is byte for byte rev_a's. The sign-off
of both steppings is in signoff-07.

rev_b's views, written from rev_b's partition in sessions of their own,
have the same LEF abstract as rev_a's (byte for byte) and the same pins and
arcs. Compared value by value, the Liberty files differ by at most 0.5 ps
at SS; at TT and FF the largest difference is 6.1 ps (TT) on the setup
constraint of ``rst_core_n`` against ``clk_core``, lower in rev_b, where
the ECO routed three clock leaf nets again, and the cell area reads
18,015.5 um2 against 18,019.4 um2.
