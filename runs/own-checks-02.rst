Own checks on partition-09 and cluster-route-04
===============================================

The project's own checks ran on the partition's sixth layout (partition-09,
signed off in full) and on cluster-route-04, with the netlists and SPEF
files that the two sign-off runs wrote (``build/signoff``): ``make -k
flat-timing clock-flat utilization`` on two threads while the cluster's
full sign-off ran beside it, ``make scan-shift-mdd_cluster`` on the final
netlist of cluster-route-04, ``make scan-shift-mdd_decoder reset-check``
and ``scripts/vt_mix.py`` on both final DEFs. The failing cases of every
check run in CI.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, partition
     - PASS, 10 of 10 chains, stitch report agrees (15 s)
   * - Scan shift, cluster with the partition's netlist in all eight copies
     - PASS, 13 of 13 chains (16,448 flops at most, chain 10 inverting), 117 s
   * - Four-state reset check
     - PASS
   * - Flat timing, six mode and corner sessions
     - PASS in all six
   * - Flat clock, cluster level, SS / FF / TT
     - PASS: ``clk_core`` 549.7 / 387.1 / 444.3 ps of insertion, 64.3 / 62.1 / 61.8 ps of skew (limits 595 and 100 ps)
   * - Flat clock, partition alone, SS
     - FAIL: 311.6 ps against its 310 ps share, 1.6 ps over; FF 209.4 ps and TT 245.7 ps pass
   * - Utilization
     - PASS: partition 59.9% (45% to 70%), cluster 86.8% (85% to 95%)
   * - Vt mix
     - PASS: partition 3.5% SLVT (3,011 of 86,581 cells), cluster top 10.4% (3,621 of 34,713)

``make own-checks`` therefore ends with a failure, on the partition's
share of the clock budget alone.

Flat timing
-----------

Both netlists linked, the top's SPEF and each partition copy's SPEF read
with ``-path``, one corner a session, the sign-off's 5% derates. The verdict
is on register-to-register paths; port paths are reported.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - With port paths, setup / hold (ps)
   * - func SS
     - +3.9
     - +23.4
     - +3.9 / +23.4
   * - func FF
     - +303.3
     - +7.1
     - +214.1 / +4.5
   * - func TT
     - +194.7
     - +14.2
     - +165.8 / +14.2
   * - shift SS, FF, TT
     - +9,130.1 at least
     - +7.1 at least
     - hold +4.5 at FF

The worst setup path at SS runs from a partition's ``rec_valid`` register
(``u_feed0``) to the enable of a split clock gate of the top's record FIFO
(``g_feed[0].u_record_fifo.g_entry[1].u_gate.u_icg_split19/ENA``): +3.9 ps.
On cluster-route-03 the same class of path had +19.7 ps; the partitions'
clock trunk now clocks the top's flops and gates about 80 ps earlier against
the same partition views, and paths from a partition into the top lost that
share. Paths into a partition kept +86.5 ps. Hold inside a partition is the
worst at FF (+7.1 ps, also the partition's own sign-off figure).

.. code-block:: text

   flat timing func SS: PASS register-to-register setup WNS 3.9, hold WNS 23.4 ps (with ports: setup 3.9, hold 23.4)
   flat timing func FF: PASS register-to-register setup WNS 303.3, hold WNS 7.1 ps (with ports: setup 214.1, hold 4.5)
   flat timing func TT: PASS register-to-register setup WNS 194.7, hold WNS 14.2 ps (with ports: setup 165.8, hold 14.2)

Clock insertion and skew
------------------------

Every flop and SRAM clock pin of both levels (140,255 sinks and 72 SRAMs
for ``clk_core``), arrivals midway between early and late, from the
cluster's clock pins.

.. code-block:: text

   clock       sinks macros earliest   latest     mean    skew late max early min
   clk_core   140255     72    485.4    549.7    514.5    64.3    589.0    452.1
   top part: 211.6 to 239.4 ps at the partition pins, within the 250 ps share
   clock flat cluster SS: PASS clk_core 549.7/64.3 ps against 595 and 100 ps
   clock flat partition SS: FAIL against 310 and 100 ps (1 failures)

The top's part to the partition pins is 211.6 to 239.4 ps at SS, within
its 250 ps share (cluster-route-03: 291.6 to 355.2 ps). The partition alone
reaches 311.6 ps from its pin to ``u_xbar.in_wdata[201]``, 1.6 ps over its
310 ps share, where the fifth layout had 309.8 ps; the sum keeps 45 ps to the
595 ps budget. The share is a guide of the Specification (Clock tree
budget), and the check is left failing rather than moved.

On cluster-route-03, before the trunk, the same check failed at the cluster
level: 665.4 ps of insertion and 100.2 ps of skew at SS, with the top's part
at 291.6 to 355.2 ps (cluster-route-04 has the cause).
