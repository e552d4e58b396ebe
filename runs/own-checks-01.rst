Own checks on the signed-off layouts
====================================

The project's own checks ran on the layouts of the sign-off runs in
``runs/signoff-01.rst`` (partition-08, fifth layout, and cluster-route-02,
both from commit 7b02fdf), with the netlists and SPEF files that the
sign-off wrote (``make scan-shift-mdd_decoder scan-shift-mdd_cluster
flat-timing clock-flat utilization vt-mix``, four threads). The reset check
and the failing cases of every check run in CI.

Scan shift
----------

Every chain of both levels shifts a pseudo-random pattern of its length
plus 65 bits, and its length and polarity agree with the netlist's trace
and the stitching report. Partition: 10 of 10 chains (2,056 flops at most),
18 s. Cluster with the partition's netlist in all eight copies: 13 of 13
chains (16,448 flops at most, chain 10 inverting), 102 s.

.. code-block:: text

   chain 0: length 16448, first known bit after 16448 shifts, polarity true (observed true), 16513 bits compared, 0 mismatches: PASS
   chain 10: length 4283, first known bit after 4283 shifts, polarity inverting (observed inverting), 4348 bits compared, 0 mismatches: PASS
   Chains: 13 passed, 0 failed
   scan-shift-mdd_cluster: PASS in 102 s

Flat timing
-----------

Both netlists linked, the top's SPEF and each partition copy's SPEF read
with ``-path``, one corner a session, the sign-off's 5% derates. The verdict
is on register-to-register paths; paths from and to the cluster's ports are
reported only, because their budgets count from a reference register that
moves when the partitions' own flops become visible (the cluster's
sign-off judges the ports).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - With port paths, setup / hold (ps)
   * - func SS
     - +30.2
     - +22.4
     - +20.7 / +9.1
   * - func FF
     - +320.5
     - +7.2
     - +189.4 / -31.6
   * - func TT
     - +213.5
     - +11.7
     - +135.7 / -6.8
   * - shift SS, FF, TT
     - +8,857.6 at least
     - +7.2 at least
     - hold -31.6 at FF

Paths across a partition edge at SS in functional mode: +154.6 ps setup
and +114.3 ps hold into a partition, +30.2 ps and +91.1 ps out of one. The
port paths' hold at FF (-31.6 ps, ``time_now`` into the stamp registers)
is judged by the cluster's own sign-off against the top's reference
register, where it passes.

Clock insertion and skew
------------------------

Every flop and SRAM clock pin of both levels, arrivals midway between early
and late, from the cluster's clock pins.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` sinks
     - Insertion, latest (ps)
     - Skew (ps)
     - Top part to the partition pins (ps)
     - Partition alone, from its pin (ps)
   * - SS
     - 140,255 and 72 SRAMs
     - 580.1
     - 68.5
     - 242.2 to 256.0
     - 272.6 to 309.8
   * - FF
     - the same
     - 418.9
     - 62.1
     - 186.1 to 197.7
     - up to 207.7
   * - TT
     - the same
     - 474.0
     - 61.9
     - not printed here
     - up to 244.1

The judged limits (595 ps and 100 ps, flat) are met at every corner. The
split of the Specification (Clock tree budget) is a guide at each level:
the partition alone stays within its 310 ps (309.8 ps at SS, 0.2 ps to
spare), and the top's part reaches 256.0 ps at SS against its 250 ps, 6 ps
over, which the margin of the sum absorbs. The latest ``clk_core`` sink is a
stamp queue register of the top (580.1 ps).

Utilization and Vt mix
----------------------

.. code-block:: text

   utilization mdd_decoder: PASS 59.8% of the core in cells and macros, allowed 45% to 70%
   utilization mdd_cluster: PASS 87.0% of the core in cells and macros, allowed 85% to 95%
   vt mix: 86340 cells, LVT 78943, RVT 0, SLVT 7397 (8.6%)
   vt mix: 41902 cells, LVT 35479, RVT 0, SLVT 6423 (15.3%)

The cluster's figure counts the partitions' area as macros; its standard
cells take 15.8% of the area left between them.
