Own checks on rev_b of partition-11 and cluster-route-09
========================================================

Run in the clone of signoff-07 and signoff-08 on ``rev_b``'s final files,
with the make variables of ``make own-checks-rev_b`` given on the command
line. The copy of ``rev_b``'s RTL that the target writes first was left as
it stood, since the cluster's sign-off at ``rev_b`` was reading it at the
time; it was written by ``make synth-rev_b`` for these layouts.

.. code-block:: text

   scan-shift-mdd_decoder, rev_b: 10 passed, 0 failed (chain 1 2056, chain 2 2052); stitch report: 10 chains, 0 differences
   scan-shift-mdd_cluster, rev_b: 13 passed, 0 failed (chain 1 16448, chain 2 16416)
   reset check: 925 core samples, 0 errors (rev_b RTL)
   vt mix: partition 85400 cells, SLVT 3673 (4.3%); top 33612, SLVT 3624 (10.8%): PASS
   utilization mdd_decoder: PASS 59.5% of the core in cells and macros, allowed 45% to 70%
   utilization mdd_cluster: PASS 86.7% of the core in cells and macros, allowed 85% to 95%

The flat checks read the layouts, netlists and parasitics that the runs of
signoff-08 exported (``mdd_decoder_rev_b`` and ``mdd_cluster_rev_b``):

.. code-block:: text

   flat timing func SS: PASS register-to-register setup WNS 2.4, hold WNS 20.6 ps, with ports setup 2.4, hold 20.6
   flat timing func FF: PASS register-to-register setup WNS 262.3, hold WNS 6.4 ps, with ports setup 191.8, hold 6.4
   flat timing func TT: PASS register-to-register setup WNS 170.4, hold WNS 14.0 ps, with ports setup 142.9, hold 14.0
   flat timing shift SS, FF, TT: PASS (hold 20.6, 6.4, 14.0 ps)
   clock flat cluster SS: PASS clk_core 489.9/57.7 ps against 595 and 100 ps
   clock flat cluster FF: PASS clk_core 352.9/56.9 ps against 595 and 100 ps
   clock flat cluster TT: PASS clk_core 400.2/57.6 ps against 595 and 100 ps
   top part: 215.1 to 221.8 ps at the partition pins, within the 250 ps share
   clock flat partition SS: PASS clk_core 272.5/47.3 ps against 310 and 100 ps
   balance: top's flops 466.0 ps, partitions' sinks 461.3 ps (means), difference 4.7 ps
   reset spread SS: PASS spread 169.6 ps, 2 core edges, 9 covered
   reset spread FF: PASS spread 100.5 ps, 2 core edges, 9 covered

The flat timing and reset spread figures equal ``rev_a``'s (own-checks-07),
and the clock figures are at most 0.2 ps later. The clock report also prints
the top's part of ``clk_ring`` (309.0 to 337.8 ps at SS) as over the 250 ps
share. The shares and the insertion limit are ``clk_core``'s (Specification,
Clock tree budget), so the check does not judge ``clk_ring`` there, and
``rev_a`` prints the same figures.

Flat IR drop, every cell of both levels at its place, on the power tables of
the two runs at ``rev_b`` (8 partitions of 85,409 cells, 33,612 top cells,
647.1 mW):

.. code-block:: text

   flat IR VDD: PASS 0.69% (4.8 mV) against 2.50%
   flat IR VSS: PASS 1.60% (11.2 mV) against 2.50%
