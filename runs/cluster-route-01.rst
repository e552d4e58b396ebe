Cluster top through clock tree, routing and GDS
===============================================

The cluster top was taken from synthesis to a merged GDS on partition views
written from the routed partition (clock pin at the centre of its south
edge). Commands, with ``CLUSTER_BUILD`` set to a private folder:
``make -f Makefile.flow synth-mdd_cluster place-mdd_cluster cts-mdd_cluster
global-route-mdd_cluster route-mdd_cluster finish-mdd_cluster``, then
``clock-report-mdd_cluster`` at each stage, ``power-sources-mdd_cluster``
and ``picture-mdd_cluster``. Fourteen runs were made. The views were
written again twice while they ran (the second time with the partition's
``scan_en`` pin moved), and run 14, the final one, is on the last views. The
tool messages are quoted in "Clock tree and routing: tool lines".

The views as written cannot be routed. Their obstructions on M1 to M5 start
1 nm below the partition's south edge, under every pin, because the
partition's ``clk_core`` pin reaches 1 nm below its die, and the router
found no way into any of the 824 partition pins. All runs used a copy of
the abstract whose obstructions start at the edge. The pin has since been
kept inside the die (b5019e5), and run cluster-route-02 uses the views as
written.

Runs 12 to 14 used the scan enable scripts of commit f74cea9. An
intermediate version of the rebuilt tree stopped the cluster's scan stitch
at placement, and the version committed in aeda7d8 and later does not.

Causes and fixes
----------------

The ingress ports feed registers inside the partitions, and the top has no
``clk_mac`` register, so ``at_mean_arrival`` found no sink and left the
ingress budgets on the ideal clock. After the tree the MAC's data then had
to wait out the top's whole ``clk_mac`` tree for hold (-248 ps at
``u_feed0/rx_tdata[43]`` in run 1), and hold repair stopped at its buffer
limit with -91 ps left. Each feed's ingress ports, and chain 8's ports, now
count from the clock at their own partition's ``clk_mac`` pin once the tree
is built, in both modes. The worst ingress hold before repair became
-52 ps, the hold time that the partition's view asks at its pin.

The tree builder takes each partition's clock tree path from its view as
the pin's insertion delay and clocks the top's flops about 290 ps after the
partitions' pins. On the placement estimate that balance held (skew 66 ps
in run 2), but on the global routes the top's flops spread over 50 ps and
the skew reached 104 ps, because the delay that the tree adds for the top's
flops ran through long leaf nets along the band. Splitting the clock gates
by location, with the partition's own script, halved the tree's wire
(42,380 to 24,830 um) and kept the top's flops within 30 ps.

The tree builder also hung two partitions on one leaf buffer between them.
On the global routes the north row's pins then saw 90 ps of slew and came
45 ps after the south row's. Each partition's ``clk_core`` pin now gets a
BUFx16f of its own, and the earliest pins get BUFx4f stages until all lie
within 14 ps on the placement estimate (four stages in run 6, none in run
14). An aim of 8 ps did not converge, because a stage adds about 15 ps and
every pin climbed in turn.

The stock repair on the global routes buffered 7,838 nets that run over the
partitions to sharpen their edges, which no limit asks for. Setup then
missed by 60 ps and hold repair stopped at its limit with -23 ps left. The
repair on the global routes now skips design repair and repairs setup and
hold alone.

Sign-off of run 6 failed slew on the ``scan_en`` network (2.7 ns at
``u_feed0/scan_en`` against 0.31 ns). The functional constraints hold
``scan_en`` at 0, so repair never buffers the scan stitch's enable tree.
After the tree the case analysis is now lifted and only the enable nets are
freed for one design repair. On the M6 and M7 estimate that left 19 to 23
enable pins over the limit (runs 8 and 9), because these short nets route on
M2 to M4. The repair now estimates them with the platform's average layer
and keeps 30% of the slew limit in hand.

Run 7 missed setup by 6.4 ps at sign-off (``u_feed0/rec_valid`` to a split
gate of ``g_feed[0]``'s record FIFO), so setup is now repaired with a margin
of 15 ps. Run 12 missed hold by 5.4 ps at FF on ``time_now[15]``, whose
budget counts from the register nearest the mean clock arrival, chosen on
the placement estimate after the tree. The repair on the global routes now
reads the constraints again first, so that register is chosen on the global
routes.

Results
-------

Functional mode. Setup is the worst over SS and FF (at SS) and hold the
worst over both (at FF). Clock figures come from the clock report: arrivals
midway between early and late, a partition's sinks as its pin arrival plus
the view's clock tree path with the view's 5% derates taken off, and
extracted wires for the routed top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (stock tree)
     - Run 14, after the tree
     - Run 14, global route
     - Run 14, routed and extracted
   * - Setup WNS / TNS (ps)
     - +6.8 / 0
     - +51.6 / 0
     - +30.2 / 0
     - +41.7 / 0 (flow)
   * - Hold WNS (ps)
     - -91.4
     - +10.0
     - +10.0
     - see sign-off below
   * - Hold buffers
     - 8,237 (limit reached)
     - 5,162
     - 5,162 + 1,779
     - as global route
   * - ``clk_core`` insertion SS / FF (ps)
     - 512.8 / 351.3
     - 546.1 / 396.4
     - 562.8 / 411.4
     - 517.3 / 375.7
   * - Partition ``clk_core`` pins SS (ps)
     - 182.3 to 237.3
     - 251.6 to 291.5
     - 240.5 to 290.3
     - 225.1 to 263.2
   * - Top flops SS (ps)
     - 423.8 to 457.0
     - 530.8 to 546.1
     - 535.6 to 562.8
     - 493.9 to 517.3
   * - ``clk_core`` skew SS / FF (ps)
     - 98.7 / 63.8
     - 78.4 / 71.0
     - 106.1 / 92.9
     - 76.5 / 68.7
   * - ``clk_mac`` skew, insertion SS (ps)
     - 27.2, 321.7
     - 28.0, 325.3
     - 32.4, 324.2
     - 21.7, 295.6
   * - ``clk_ring`` skew, insertion SS (ps)
     - 29.2, 359.6
     - 18.1, 349.2
     - 28.9, 350.1
     - 16.7, 316.7
   * - Overflow
     - not routed
     -
     - 93 gcell edges over the adjusted capacity, none over the real one
     -
   * - Router and antenna violations
     - not routed
     -
     -
     - 0 and 0

Run 1 is on the first views, run 14 on the last. The budget of the
Specification (Clock tree budget) is 595 ps of insertion, 100 ps of skew
and 270 ps to the partition pins. The routed and extracted top meets all
three. On the estimates it does not: ``u_feed6`` and ``u_feed7`` come 30 ps
after the other pins (290 ps against 270) and the skew on the global routes
is 106 ps. The padding step had measured those two pins at 264 ps, and the
cause of the gap between its reading and the report's was not found.

The routed top holds 8,655 flops, 971 clock gates (80 and 891 copies), 211
clock buffers, 16,319 repair and hold buffers and 13,722 taps besides the
eight partitions, 87% of the core. Detailed routing took 57 s on 8 threads
and left 869,426 um of signal wire, 45% of it on M6 and M7.

Sign-off
--------

``signoff run signoff/mdd_cluster.toml --only slack,electrical`` on the final
files of each run that reached them. Sign-off timed the partitions by their
views, not flat. On run 14 both checks pass in both modes and at all three
corners::

    PASS  electrical   13 of 13 items passed, 282 s
    PASS  slack        42 of 42 items passed, 284 s
    figures: period_ns=0.85333 setup_slack_ns=0.053699 hold_slack_ns=0.00416
    SIGNOFF PARTIAL mdd_cluster (not signed off): 2 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Run
     - slack
     - electrical
   * - 6
     - pass, setup +46.7 ps, hold +6.3 ps
     - fail, 260 pins over the slew limit at SS, all on the ``scan_en`` network
   * - 7
     - fail, setup -6.4 ps at one endpoint, hold +7.3 ps
     - pass
   * - 8
     - pass, setup +71.8 ps, hold +0.6 ps
     - fail, 19 enable pins over the slew limit at SS
   * - 9
     - pass, setup +49.6 ps, hold +5.7 ps
     - fail, 23 enable pins over the slew limit at SS
   * - 12
     - fail, hold -5.4 ps at ``time_now[15]``, setup +62.5 ps
     - pass
   * - 14
     - pass, setup +53.7 ps, hold +4.2 ps
     - pass

Feed points
-----------

The Specification (Power) now gives the bump plan. ``power_sources.py`` put
528 VDD points under 121 bumps and 450 VSS points under 100 bumps into the
sign-off configuration, and was seen to stop with an error on the
partition's DEF, which has no M7 straps. The IR drop was not analyzed. The
flow's own final report ran its grid analysis with the platform's bump
pattern (140 um pitch), not the project's feed points, and read a worst drop
of 55.2 mV on VDD, which is not a figure for the limit.

Not run and open
----------------

* The views need their obstructions to start at the partition's edge, or
  the partition's ``clk_core`` pin to stay inside its die. The layout here
  was made with a corrected copy of the abstract, so sign-off's macros
  check, which compares the LEF, is expected to fail on it until the views
  are written again.
* The full sign-off, IR drop, DRC, LVS and flat timing with the partitions'
  netlists and parasitics were not run.
* The pin buffers, the padding and the scan enable repair are hand steps
  after the tree, and the pin budget (then 270 ps) and the skew are met only on
  the extracted wires (see Results).
* The final files were made with the scan enable scripts of f74cea9; the
  tree by compact groups reaches the cluster in cluster-route-02.
* Setup repair on the global routes varied between runs on the same inputs:
  run 7's closing step added 7,524 buffers and ended at -23 ps.
* Repair rebuilt cones of logic at every stage, and the tree step changed
  the clock gates and the scan enable network. The top has no equivalence
  check.
* Shift-mode hold was read at sign-off only. The flow repairs functional
  mode.
