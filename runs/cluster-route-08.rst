Cluster with one clock arrival at its ports
===========================================

cluster-route-07 passed sign-off, but its clock reached the partitions'
pins at 238.4 to 271.4 ps at SS on the sign-off's parasitics, over the top's
250 ps share, and its own flops at 459 to 490 ps while the partitions'
sinks averaged about 502 ps. A neighbour balanced to the cluster then saw
the record links 35 ps early (-35.0 ps of flat hold on ``rec0_data[147]``),
and flat skew rose to 80.7 ps. This run fixes both at their cause. It was
built in the working tree between 47dc520 and 73705c7 on the partition of
partition-10, eight threads for the layout, and judged by the sign-off's
parasitics and slack checks alone (``--only parasitics,slack``) and by the
flat checks. The full sign-off of the same content is signoff-06.

The north trunk
---------------

The north row's horizontal feed runs in the row channel beside the top's
other long wires. On cluster-route-07 its net had the same length and
resistance as the south one (3.7 and 3.5 kohm) but 37.1 fF of coupling
against 8.3 fF, which the flow's estimate leaves out:

.. code-block:: text

   partition_clock_north2_out C=61.2fF cc=37.1 R=3720
   partition_clock_south_out  C=36.9fF cc=8.3  R=3484

A rule of double width and spacing on M6 and M7 came back from the router
with every M6 and M7 segment tapered to the default width (``TAPER`` in the
DEF), so resistance and coupling stayed as they were and the north pins
reached 263.5 ps. A rule of three times the spacing alone is honoured. With
it, the north pins still needed a BUFx16f each and came at 248.3 ps on the
sign-off's parasitics, 1.7 ps inside the share. The buffer and its wire
were 23 ps of that, so the north pins now hang on their feed directly, and
the south pins keep their buffers and the delay buffers that match them.

Balance on the sign-off's parasitics
------------------------------------

The trunk balances on the placement estimate. Each round of the ECO stage
now measures the pins and the top's flops on its own parasitics (the
second round on the sign-off's), pads a pin that is more than 8 ps early
with the delay cell that brings it nearest the latest pin without passing
it, and puts a delay cell ahead of the top tree's root while the mean of
every eighth top flop lies more than 6 ps before the partitions' pins plus
the middle of their view's tree. The first version of the pin step padded
past the latest pin and set the others chasing it (237 to 278 ps in six
rounds); the second version never passes the latest pin. A delay cell that
would widen the gap is taken out again.

.. code-block:: text

   round 1 (own extraction)
   Partition pins 202.7 to 220.8 ps before the pin balance
   Clock balance before: top flops 458.0 ps (1071), ... gap -11.3 ps
     kept BUFx4f_ASAP7_75t_SL: ... gap 2.4 ps
   round 2 (sign-off's parasitics)
   Partition pins 220.8 to 227.1 ps before the pin balance
   Clock balance before: top flops 475.7 ps (1071), ... gap 0.0 ps

The second round padded hold to 5 ps on the sign-off's parasitics, and its
own extraction then read -0.6 ps after routing, where the sign-off read
+7.8 ps on the same layout. That round now pads to 8 ps and fails only
below -5 ps on its own extraction, leaving the verdict to the sign-off.

Corners and port budgets
------------------------

Balanced at SS, the top's flops came 15.3 ps after the partitions' sinks at
FF, because the partitions' path holds more cells and scales more between
corners. Flat, that failed hold on the time bus and credit inputs at FF
(-20.3 ps on ``time_now[27]``), and with the balance within a few ps at SS,
the link outputs came 6.2 ps short at SS (``u_merge0.link_data[49]``). No
single delay meets both corners, so the cluster's constraints now give the
``clk_core`` inputs a 20 ps and the link outputs a 10 ps hold allowance
against the mean of the top's flops, and the layout pads those paths. The
flat check uses the real reference with no allowance.

Results
-------

.. list-table:: Flat checks on the sign-off's parasitics
   :header-rows: 1

   * - Figure
     - cluster-route-07
     - cluster-route-08
   * - Partition pins, SS
     - 238.4 to 271.4 ps
     - 218.6 to 226.3 ps
   * - Top's flops against the partitions' sinks (means), SS / FF
     - about -27 ps / not read
     - +3.3 ps / +15.3 ps
   * - ``clk_core`` insertion and skew, SS
     - 539.8 and 80.7 ps
     - 499.7 and 47.4 ps
   * - ``clk_core`` insertion and skew, FF
     - 387.7 and 66.1 ps
     - 355.2 and 48.5 ps
   * - Insertion figure (mean), SS / TT / FF
     - 500.2 ps / not read / 352.8 ps
     - 472.6 / 380.0 / 331.4 ps
   * - Flat hold with ports, SS / FF
     - -35.0 ps / not judged
     - +0.2 / +5.0 ps
   * - Flat register-to-register setup SS, hold FF
     - +23.6 / +6.2 ps
     - +27.3 / +7.6 ps
   * - Sign-off slack of the cluster, setup / hold
     - +24.3 / +6.1 ps
     - +47.2 / +8.3 ps

The ECO's first round added 17 slew buffers, 6 hold buffers, 2 pin delay
cells and one root delay cell; the second round 2 slew buffers. No router
violation is left. The flat checks' failing cases for the port paths and
both clock shares were each seen to fail (``scripts/test_flat_checks.sh``).
The flat port hold at SS is +0.2 ps, the thinnest margin of this run.
