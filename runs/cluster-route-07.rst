Cluster on the seventh partition layout
=======================================

The cluster was built again on the views of partition-10, whose own clock
tree is about 30 ps shorter at SS, with the cluster's flow unchanged since
cluster-route-06 (commit 1b79135). It is the cluster of signoff-05, built
by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at 9b44799,
eight threads for the layout.

Clock balance
-------------

The top balances its own flops against the partitions' sinks, counted as
the pin arrival plus the mean of the view's tree. That mean fell from
292.0 to 252.1 ps, so the top's tree needed four delay buffers at its root
where it needed eight:

.. code-block:: text

   Partition clk_core pins after 18 delay buffers: 239.0 to 245.5 ps at SS
   Top flops 488.9 ps (535 sampled), partition pins 240.4 + inner 252.1 ps: gap -3.6 ps
   Clock balance: 0 delay buffers on the partitions' trunk, 4 at the top tree's root, gap -3.6 ps

Routing and ECO
---------------

The detailed route again left one V6 cut-spacing violation in the band
(at 380.5, 260.3 um), and the ECO stage's clean-up round cleared it (wires
of 65 nets routed again). The first round added 34 slew buffers and no
hold buffer (setup WNS +14.4 ps before and +14.8 ps after, hold +5.5 ps).
The second round, on the sign-off command's parasitics of that result,
found 10 slew violations (up to 371.0 ps against 320 ps) on the long
wires of the south strip, added 7 buffers and 1 hold buffer and ended at
+14.8 ps of setup and +5.9 ps of hold. No router violation is left.

.. list-table:: Flow's clock report on the final extracted wires, SS
   :header-rows: 1

   * - Figure
     - cluster-route-06
     - cluster-route-07
   * - ``clk_core`` insertion / skew
     - 550.0 / 33.9 ps
     - 510.5 / 58.6 ps
   * - ``clk_core`` partition pins
     - 239.5 to 253.5 ps
     - 235.2 to 250.0 ps
   * - ``clk_core`` top flops
     - not recorded
     - 451.9 to 483.3 ps

The flow's report now passes the top's 250 ps share at the partition pins
(250.0 ps at ``u_feed6``). Its skew rose because the top's flops came out
earlier than the partitions' latest sinks: the balance aims the mean of
the top's flops at the mean of the partitions' sinks, and the partition's
tree is now spread over 38 ps below a shorter mean.

On the sign-off's parasitics the picture differs: the flat clock check
puts the same pins at 238.4 to 271.4 ps at SS, the north row 15 to 33 ps
after the south row, and the skew of ``clk_core`` flat at 80.7 ps
(``runs/own-checks-05.rst``). The top's share and that skew stay listed as
weaknesses; the flat sum (539.8 ps) and the skew pass their limits.

Sign-off
--------

SIGNOFF PASS, 28 checks, in 126 min: setup +24.3 ps at SS, hold +6.1 ps at
FF, static IR drop at the top 0.90% (VDD) and 1.23% (VSS). The excerpt and
the before-and-after table are in ``runs/signoff-05.rst``. A second build
of the same content gave the same ECO result (7 slew buffers, setup
+14.8 ps, hold +5.9 ps) and, with ``--only parasitics,slack``, the same
slack.

Trunk on the two extractions
----------------------------

To find the cause of the late north row, the clock path to two partition
pins was traced on the final layout at SS, once with the flow's own
extraction and once with the sign-off's parasitics (late arrivals, ps):

.. code-block:: text

   flow's extraction
   u_feed0/clk_core  in 253.6   wire partition_clock_south_out 16.4, south_w_out 9.8
   u_feed6/clk_core  in 266.3   wire partition_clock_north1_out 20.1, north2_out 32.8
   sign-off's parasitics
   u_feed0/clk_core  in 260.8   wire partition_clock_south_out 20.1, south_w_out 11.9
   u_feed6/clk_core  in 289.6   wire partition_clock_north1_out 22.8, north2_out 43.8

The two extractions differ by 7.2 ps on the south path and by 23.3 ps on
the north path, 11.0 ps of that on the one long net
``partition_clock_north2_out``. The balance of the partitions' pins (five
delay buffers in front of ``u_feed0``) was made on the flow's figures, so
the north row ends up late on the sign-off's. A repeater halfway along
that net, or a wider rule for the trunk's M6 and M7 wires, would shorten
the north path on both extractions; neither was tried, and the cluster's
sign-off would have to run again.
