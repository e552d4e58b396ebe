Own checks of signoff-06
========================

The project's own checks ran in the clone of signoff-06 (78fa89c) on the
files of its two sign-off runs: the partition's full run and the cluster's
run without the design rule check. ``make -k -j3 TOOL_THREADS=2`` ran
scan-shift-mdd_decoder, scan-shift-mdd_cluster, reset-check, flat-timing,
clock-flat, utilization and vt-mix, exit status 0. The flat IR drop needs
the cluster run's power table and ran once its power check had passed
(``make flat-ir``, exit status 0).

.. code-block:: text

   scan-shift-mdd_decoder: PASS in 12 s      (10 chains, 2,056 flops in chains 0 to 6)
   scan-shift-mdd_cluster: PASS in 55 s      (13 chains)
   reset-check: PASS in 2 s
   flat timing func SS: PASS register-to-register setup WNS 27.3, hold WNS 18.0 ps, with ports setup 26.2, hold 0.2
   flat timing func FF: PASS register-to-register setup WNS 314.4, hold WNS 7.6 ps, with ports setup 147.4, hold 5.0
   flat timing func TT: PASS register-to-register setup WNS 220.2, hold WNS 12.6 ps, with ports setup 89.1, hold 12.6
   flat timing shift SS: PASS register-to-register setup WNS 8742.8, hold WNS 18.0 ps, with ports setup 4856.7, hold 12.1
   flat timing shift FF: PASS register-to-register setup WNS 9261.5, hold WNS 7.6 ps, with ports setup 5227.5, hold 5.1
   flat timing shift TT: PASS register-to-register setup WNS 9075.3, hold WNS 12.6 ps, with ports setup 5069.9, hold 12.6
   clock flat cluster SS: PASS clk_core 499.7/47.4 ps against 595 and 100 ps
   clock flat cluster FF: PASS clk_core 355.2/48.5 ps against 595 and 100 ps
   clock flat cluster TT: PASS clk_core 404.2/46.8 ps against 595 and 100 ps
   clock flat partition SS: PASS clk_core 281.3/38.2 ps against 310 and 100 ps
   clock flat partition FF: PASS clk_core 189.7/22.5 ps against 310 and 100 ps
   clock flat partition TT: PASS clk_core 220.4/26.6 ps against 310 and 100 ps
   utilization mdd_decoder: PASS 59.4% of the core in cells and macros, allowed 45% to 70%
   utilization mdd_cluster: PASS 86.8% of the core in cells and macros, allowed 85% to 95%
   vt mix: 85321 cells, LVT 82910, RVT 0, SLVT 2411 (2.8%)
   vt mix: 33988 cells, LVT 29004, RVT 0, SLVT 4984 (14.7%)
   flat IR inputs: 8 partitions of 85330 cells, 33988 top cells, 648.8 mW, feed points VDD 2640 VSS 2220
   flat IR VDD: PASS 0.68% (4.8 mV) against 2.50%
   flat IR VSS: PASS 1.61% (11.3 mV) against 2.50%

The cluster's clock check now also judges both shares: the top's part
reaches the partitions' pins at 218.6 to 226.3 ps at SS (share 250 ps) and
the part inside a partition at most 275.4 ps (share 310 ps). The balance
line reads the top's flops at 475.7 ps against the partitions' sinks at
472.4 ps at SS (+3.3 ps) and 345.8 against 330.4 ps at FF (+15.3 ps). The
flat timing run judges the port paths against the mean arrival over every
sink (472.6 ps at SS, 331.4 ps at FF); they pass with +0.2 ps of hold at
SS, the thinnest margin of the layout.

The figures are the same as the working tree's checks of cluster-route-08,
which ran on the same layout.
