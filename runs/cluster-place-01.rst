Cluster top through placement on the three-engine partition
===========================================================

The cluster top was taken through placement again, on views written from
the partition's new placed database (three engines, nine SRAMs, 125.9 x
249.6 um, placed WNS +50.5 ps). Commands: ``make -f Makefile.flow
views-mdd_cluster``, then ``synth-mdd_cluster place-mdd_cluster
report-place-mdd_cluster`` and ``check-placement-mdd_cluster`` with
``CLUSTER_BUILD`` set to a private folder. Eight runs were made. Runs 1 to
3 found the causes below, run 4 added setup repair, runs 5 to 7 settled the
scan exception and the repair margin, and run 8 is the final one, on the
constraints and scripts as committed. The tool messages are quoted in
"Cluster top through placement: tool lines".

Causes and fixes
----------------

The worst path of the earlier placement (-888 ps) was the functional-mode
scan hop from ``u_feed3`` to ``u_feed4``. With ``scan_en`` low no scan input
is observed, which the partition's equivalence check with ``scan_en`` held at
0 proves, so in functional mode the hops of chains 0 to 7 and 9 are now
bounded by the shift period (10 ns). A false path was tried first (runs 5
and 6). The early sign-off failed it, because chain 8 is the only
``clk_mac`` path at the top and cutting it leaves that clock untimed, so
chain 8 stays timed at its clock, with 1.1 ns to spare. Chains 10 to 12
through the top's own flops have no such proof and stay timed as well.

The merges compared the stamp queue heads straight from the queues' read
multiplexers, across the band. Each queue now has a head register and a
registered valid, loaded a cycle after a head change, and the merge's
settling wait is two cycles instead of one. The record order is unchanged.
The cluster bench passed all 17 items, and its workload took 5,743 cycles
against 5,740 in an earlier bench run on the previous RTL. A first try that loaded the head at the same edge as
the read pointer kept the one-cycle wait, but it moved the long path onto
the merge's pop driving 64 enables (-414 ps in run 1).

The reset bound of one core period covered the partition's own reset tree.
Assertion only has to reach every synchronizer before release, so the top
now bounds it to one ``clk_mac`` period (2.56 ns), and the partition's view
carries its own bound as a setup time on the reset pins. The reset ports
were also unclocked, which is why the partitions' reset pins (and
``core_able`` in shift mode) showed as unconstrained endpoints. Each reset
port now has an input delay of 0 on its domain's clock.

That left two causes in the layout. In a 16 um band the stamp queues and
record FIFOs spread over hundreds of microns (TNS -157 ns in run 2), and
design repair built the reset and ``rx_tready`` nets of the north feeds as
chains of 20 or more small buffers, up a channel to the band and back
(``rx_tready[4]`` -372 ps). A 32 um band brought TNS to -3.4 ns (run 3), and
setup repair straight after design repair rebuilt the long nets (run 4).

Results
-------

Functional mode at SS with derates and uncertainty, ideal clocks. The
placement estimate uses the platform's average layer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (16 um band)
     - After (run 8)
   * - Die (um)
     - 621.864 x 629.64
     - 535.68 x 559.17
   * - Channels between columns, rows (um)
     - 9.96, 11.82
     - 9.98, 11.76
   * - Top cells after synthesis, registers
     - 15,572, 8,125
     - 16,710, 8,655
   * - Top cells placed, area
     - 31,599, 6,349 um2
     - 26,683, 5,904 um2
   * - Utilization outside the partitions
     - 14.6%
     - 12.9%
   * - WNS / TNS, placement estimate (ps)
     - -1,325.1 / -95,292
     - -107.4 / -1,139.0
   * - WNS / TNS, global-route wires (ps)
     - -888.3 / -142,774
     - -15.7 / -31.4
   * - Congestion report entries, worst overflow (tracks)
     - 6,171, 12
     - 41, 2

Worst paths with global-route wires, before and after::

    before  u_feed4/scan_in[2]                       -888.3  scan hop across the die
    before  u_merge1.ahead_01                        -795.9  stamp select and compare
    before  u_feed4/rst_core_n                       -522.0  reset bound of one core period
    after   g_feed[0].u_record_fifo...record[166]    -15.7  rec_data of u_feed0 over the north row
    after   u_merge0.ahead_13                        +33.5  registered stamp heads
    after   rx_tready[7]                             +602.6  of the 1,360 ps the MAC leaves

The global-route figure meets the aim of -43 ps, and the placement estimate
on the average layer does not (-107.4 ps at a stamp queue's count). On the
M6 and M7 estimate that the repair works from, the worst setup slack is
-3.1 ps and the worst hold slack +27.0 ps. The slack moved by up to 25 ps
between runs on the same inputs (run 5 -41.3 ps, run 6 -23.1 ps, run 8
-15.7 ps with global-route wires).

The placement check passes all ten rules, and its grid and chain rules were
seen to fail on three altered copies of the placed DEF (partitions swapped
and flipped, a 16.76 um row channel, a chain entering on another chain's
pin). ``check_setup`` finds no unconstrained endpoint in either mode.

Early sign-off
--------------

On the placed DEF of run 8 the early sign-off passes lock, placement (taps),
constrained and exceptions, and fails sdc::

    FAIL  sdc          18 of 22 items passed, 123 s
    SIGNOFF FAIL mdd_cluster (not signed off): 4 passed; failed: sdc

In functional mode the specification's limits have no port entry for the
scan ports of chains 8, 10, 11 and 12, the clocks, the resets and the test
controls, so their delays, drivers and loads match nothing. The limits
cannot be changed here, and no constraint was bent to get round them.

Not run
-------

The cluster bench (17 items) and the four-state reset check were run on the
changed RTL and passed. The bench's mutant draw was not run here. The
partition's equivalence check was not run again either, and its pass on the
same placed database was read, not repeated. Clock tree, hold repair,
routing, IR drop and extracted timing were not run. The top has no
equivalence check, so the logic that setup repair rebuilt (123 cones) is
not proved. The specification's Cluster section still says that the merge
waits one cycle after a head change.
