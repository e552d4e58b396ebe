Cluster with the partitions' own clock trunk
============================================

The project's flat clock check on cluster-route-03 (its sign-off's netlists
and parasitics) failed: ``clk_core`` reached 665.4 ps of insertion and
100.2 ps of skew at SS against 595 and 100 ps, with the partitions' pins at
291.6 to 355.2 ps against the top's share of 250 ps. The flow's own clock
report agreed on the placement estimate after the tree (partition pins 315 to
377 ps, insertion 673.8 ps).

Cause, from the paths: the tree builder balanced the top's flops against
each partition pin plus the partition's inner tree (270 to 313 ps), and it
fed the north row's pins through a branch that it shared with the band: the
path to ``u_feed4`` ran from the port up to y = 356 um, past the row
channel, and back down to it. After the builder the north pins came at
287 ps and the south ones at 246 ps; the padding of the early pins then
raised the latest pin from 287 to 320 ps, and the top's flops, balanced to
the partitions, followed (the latest top flop through 15 buffers, several
of them a few um apart in the band).

Change (commit 3a5ae1f): the partitions' ``clk_core`` pins leave the clock
net before the builder, which then clocks the top's flops alone, and get a
trunk of their own after it (``flow/mdd_cluster/partition_clock_trunk.tcl``,
see the cluster flow notes). The layout was rebuilt from cluster-route-03's
placement (``make -f Makefile.flow cts-mdd_cluster route-mdd_cluster
eco-mdd_cluster finish-mdd_cluster CLUSTER_BUILD=build/cluster-tree``, eight
threads, 7 min 41 s). A trial of the same on four threads gave the same
figures to the last digit and the same ECO buffer.

.. code-block:: text

   Partition clk_core pins after 18 delay buffers: 230.6 to 243.1 ps at SS
   Top flops 387.5 ps (535 sampled), partition pins 237.3 + inner 292.0 ps: gap -141.8 ps
   Top flops 524.7 ps (535 sampled), partition pins 239.1 + inner 292.0 ps: gap -6.4 ps
   Clock balance: 0 delay buffers on the partitions' trunk, 10 at the top tree's root, gap -6.4 ps

The builder's own tree of the top's flops takes 387.5 ps; the partitions'
sinks cannot come earlier than the north pins plus the inner tree (about
535 ps), so the top's tree is delayed at its root by ten BUFx4f.

.. list-table::
   :header-rows: 1

   * - Figure (flow's clock report on the final extracted wires)
     - cluster-route-03
     - cluster-route-04
   * - ``clk_core`` insertion, SS / FF
     - 624.1 / 449.2 ps
     - 527.6 / 367.8 ps
   * - ``clk_core`` skew, SS / FF
     - 62.4 / 69.4 ps
     - 38.1 / 39.3 ps
   * - Partition pins at SS (share 250 ps)
     - 285.0 to 327.6 ps
     - 213.6 to 230.9 ps
   * - Top flops at SS
     - 589.1 to 606.2 ps
     - 497.1 to 522.7 ps
   * - Setup / hold WNS at the ECO stage
     - +38.7 / +6.0 ps
     - +14.4 / +7.8 ps
   * - ECO stage
     - one slew buffer, three cells resized for hold
     - one slew buffer (``g_feed[6]`` record FIFO input, 250.9 ps), no hold repair
   * - Router violations
     - 0
     - 0
   * - Top cells (Vt-mix count), SLVT
     - 32,999, 12.2%
     - 34,713, 10.4%

The setup slack at the finish fell from +38.7 to +14.4 ps, because the
top's flops are now clocked some 80 ps earlier against the same port
budgets and partition views.

The sign-off of this layout is in ``runs/signoff-02.rst``.
