Own checks on partition-11 and cluster-route-09
===============================================

Run in the clone of signoff-07 on the final files of both steppings.

.. code-block:: text

   scan-shift-mdd_decoder: 10 passed, 0 failed (chains 0 to 6 2058, chain 7 2053 inverting, 8 332, 9 118)
   scan-shift-mdd_decoder_rev_b: 10 passed, 0 failed (chain 1 2056, chain 2 2052)
   scan-shift-mdd_cluster: 13 passed, 0 failed (0 to 6 16464, 7 16424, 8 2656, 9 944, 10 and 11 4284, 12 86, all true)
   scan-shift-mdd_cluster, rev_b: 13 passed (chain 1 16448, chain 2 16416)
   vt mix: partition 85433 cells, SLVT 3676 (4.3%); rev_b 85400, SLVT 3673 (4.3%); top 33612, SLVT 3624 (10.8%): PASS
   reset check: 925 core samples, 0 errors (rev_a and rev_b RTL)

The flat checks read the layouts, netlists and parasitics that signoff-07's
runs exported (the partition's second run and the cluster's run at rev_a):

.. code-block:: text

   flat timing func SS: PASS register-to-register setup WNS 2.4, hold WNS 20.6 ps, with ports setup 2.4, hold 20.6
   flat timing func FF: PASS register-to-register setup WNS 262.3, hold WNS 6.4 ps, with ports setup 191.8, hold 6.4
   flat timing func TT: PASS register-to-register setup WNS 170.4, hold WNS 14.0 ps, with ports setup 142.9, hold 14.0
   flat timing shift SS, FF, TT: PASS (hold 20.6, 6.4, 14.0 ps)
   clock flat cluster SS: PASS clk_core 489.7/57.6 ps against 595 and 100 ps
   clock flat cluster FF: PASS clk_core 352.8/56.8 ps against 595 and 100 ps
   clock flat cluster TT: PASS clk_core 400.1/57.5 ps against 595 and 100 ps
   top part: 215.1 to 221.8 ps at the partition pins, within the 250 ps share
   clock flat partition SS: PASS clk_core 272.4/47.1 ps against 310 and 100 ps
   balance: top's flops 466.0 ps, partitions' sinks 461.3 ps (means), difference 4.7 ps
   reset spread SS: PASS spread 169.6 ps, 2 core edges, 9 covered
   reset spread FF: PASS spread 100.5 ps, 2 core edges, 9 covered
   utilization mdd_decoder: PASS 59.5% of the core in cells and macros, allowed 45% to 70%
   utilization mdd_cluster: PASS 86.7% of the core in cells and macros, allowed 85% to 95%

The thinnest margin is the flat setup path from ``u_feed0``'s
``u_ingress.u_read.pkt_start`` to the clock gate of a stamp queue entry at
the top, +2.4 ps at SS: the partition's sink is clocked at 484.1 ps and the
top's gate at 406.8 ps, and the gate's enable needs 70.7 ps of setup. The
cluster's own sign-off judges that path on the partition's timing view.

Flat IR drop, every cell of both levels at its place, on the power tables
of the partition's and the cluster's runs:

.. code-block:: text

   flat IR VDD: PASS 0.69% (4.8 mV) against 2.50%
   flat IR VSS: PASS 1.60% (11.2 mV) against 2.50%

Not run: the flat checks on rev_b's sign-off files, since rev_b's runs did
not finish in the session.
