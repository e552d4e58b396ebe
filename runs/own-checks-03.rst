Own checks on partition-09 and cluster-route-05
===============================================

The project's own checks ran on the partition's sixth layout (partition-09,
signed off in full, unchanged) and on cluster-route-05 (built with
``CLUSTER_BUILD=build/cluster-ring`` by the flow of commit 20684fa), with
the netlists, SPEF files and power tables that the two sign-off runs wrote
(``build/signoff``): ``make -k flat-timing clock-flat`` and ``make
flat-ir`` on two threads while the cluster's full sign-off ran beside it,
``make scan-shift-mdd_decoder scan-shift-mdd_cluster reset-check
utilization`` with the cluster's final netlist and stitch report, and
``scripts/vt_mix.py`` on both final DEFs.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, partition
     - PASS, 10 of 10 chains, stitch report agrees (15 s)
   * - Scan shift, cluster with the partition's netlist in all eight copies
     - PASS, 13 of 13 chains (16,448 flops at most, chain 10 inverting), 58 s
   * - Four-state reset check
     - PASS, 925 core samples, 0 errors
   * - Flat timing, six mode and corner sessions
     - PASS in all six
   * - Flat clock, cluster level, SS / FF / TT
     - PASS: ``clk_core`` 574.6 / 400.3 / 460.8 ps of insertion, 59.7 / 56.8 / 55.8 ps of skew (limits 595 and 100 ps)
   * - Flat clock, partition alone, SS
     - FAIL: 311.6 ps against its 310 ps share, 1.6 ps over (partition unchanged); FF 209.4 ps and TT 245.7 ps pass
   * - Flat IR drop, both levels (new)
     - PASS: VDD 0.82%, VSS 2.08% against 2.5%
   * - Utilization
     - PASS: partition 59.9% (45% to 70%), cluster 86.8% (85% to 95%)
   * - Vt mix
     - PASS: partition 3.5% SLVT (3,011 of 86,581 cells), cluster top 13.5% (4,350 of 32,335)

``make own-checks`` therefore ends with a failure, on the partition's
share of the clock budget alone, as before.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - With port paths, setup / hold (ps)
   * - func SS
     - +12.6
     - +22.4
     - +12.6 / +22.4
   * - func FF
     - +307.0
     - +7.1
     - +226.7 / +7.1
   * - func TT
     - +199.8
     - +14.2
     - +186.0 / +14.2
   * - shift SS
     - +9,098.5
     - +22.4
     - +5,083.0 / +22.4
   * - shift FF
     - +9,419.5
     - +7.1
     - +5,385.9 / +7.1
   * - shift TT
     - +9,321.3
     - +14.2
     - +5,274.0 / +14.2

The worst setup path at SS runs from ``u_feed3/u_ingress.u_read.pkt_start``
to ``g_feed[3].u_stamp_queue.count[3]`` (+12.6 ps, +3.9 ps on
cluster-route-04 on another path). Hold at FF is the partition's own
(+7.1 ps, inside ``u_feed6``'s engine).

Flat clock
----------

.. code-block:: text

   Clock insertion and skew at SS, cluster level (ps, midway between early and late)
   clock       sinks macros earliest   latest     mean    skew late max early min
   clk_core   140255     72    514.8    574.6    544.7    59.7    614.6    479.9
   clk_mac      2672      0    270.1    317.1    295.0    46.9    338.8    251.3
   clk_ring     1048      0    360.9    432.3    383.3    71.4    461.7    337.1
   top part: 243.7 to 264.3 ps at the partition pins, over the 250 ps share

The top's part of ``clk_core`` reaches the partitions' pins at up to
264.3 ps at SS, 14.3 ps over its 250 ps share (239.4 ps on
cluster-route-04); the share is reported, not judged, and the sum keeps
20.4 ps to the 595 ps limit. The flow's clock report on the same layout
read 252.0 ps at the pins on its own extraction. The ring clock, reported
only, has 71.4 ps of skew.

Flat IR drop
------------

.. code-block:: text

   flat IR inputs: 8 partitions of 86590 cells, 32335 top cells, 657.6 mW, feed points VDD 2145 VSS 1770
   loads: 725055 of 725055 instances, 657.6 mW
   worst: u_feed7/u_ingress.u_even.u_macro,VDD,M1,447.4120,290.7840,0.694236
   flat IR VDD: PASS 0.82% (5.8 mV) against 2.50%
   worst: u_feed0/g_engine\[0\].u_engine.u_descriptors.u_macro,VSS,M1,6.3400,49.2000,0.014565
   flat IR VSS: PASS 2.08% (14.6 mV) against 2.50%

The worst VSS point is the descriptor SRAM of ``u_feed0``'s first engine,
6 um from the die's west edge, where the VSS bumps begin 50 um in. The
partition's own run reads 0.23% at most, so the top's part of VSS there is
about 1.85%, over its 1.5% share, while the sum stays within 2.5%.

Not run
-------

``make signoff`` was not run end to end; ``scripts/test_flat_checks.sh``
was not run in full in this pass (its two new IR cases were run by hand on
cluster-route-04's files and failed as they must).
