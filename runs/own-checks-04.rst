Own checks on the sign-off from a fresh clone
=============================================

``make -k own-checks`` ran in the clone of ``runs/signoff-04.rst`` right
after the cluster's full sign-off, on the netlists, SPEF files, DEFs and
power tables that the two sign-off runs wrote: the partition's layout
(flow unchanged since partition-09) and cluster-route-06 after its second
ECO round (commit 1b79135). The target ends with exit status 2, on the
partition's share of the clock budget alone.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, partition
     - PASS, 10 of 10 chains, stitch report agrees (9 s)
   * - Scan shift, cluster with the partition's netlist in all eight copies
     - PASS, 13 of 13 chains (16,448 flops at most, chain 10 inverting), 43 s
   * - Four-state reset check
     - PASS, 925 core samples, 0 errors
   * - Flat timing, six mode and corner sessions
     - PASS in all six (register to register)
   * - Flat clock, cluster level, SS / FF / TT
     - PASS: ``clk_core`` 568.1 / 395.9 / 456.2 ps of insertion, 53.0 / 50.4 / 49.2 ps of skew (limits 595 and 100 ps)
   * - Flat clock, partition alone, SS
     - FAIL: 311.6 ps against its 310 ps share, 1.6 ps over (partition unchanged); FF 209.4 ps and TT 245.7 ps pass
   * - Flat IR drop, both levels
     - PASS: VDD 0.67%, VSS 1.61% against 2.5%
   * - Utilization
     - PASS: partition 59.9% (45% to 70%), cluster 86.7% (85% to 95%)
   * - Vt mix
     - PASS: partition 3.5% SLVT (3,011 of 86,581 cells), cluster top 7.9% (2,677 of 33,781)

Flat timing
-----------

.. code-block:: text

   flat timing func SS: PASS register-to-register setup WNS 5.6, hold WNS 23.4 ps (with ports: setup -7.5, hold -11.6)
   flat timing func FF: PASS register-to-register setup WNS 308.2, hold WNS 7.1 ps (with ports: setup 179.3, hold -18.2)
   flat timing func TT: PASS register-to-register setup WNS 201.3, hold WNS 14.2 ps (with ports: setup 81.7, hold 8.1)
   flat timing shift SS: PASS register-to-register setup WNS 8824.7, hold WNS 23.4 ps (with ports: setup 4908.3, hold 0.4)
   flat timing shift FF: PASS register-to-register setup WNS 9335.2, hold WNS 7.1 ps (with ports: setup 5333.9, hold -11.0)
   flat timing shift TT: PASS register-to-register setup WNS 9150.9, hold WNS 14.2 ps (with ports: setup 5135.4, hold 8.1)

The worst register-to-register setup path at SS runs from ``u_feed0``'s
``rec_valid`` to a record FIFO clock-gate enable of ``g_feed[0]``
(+5.6 ps, against +12.6 ps on cluster-route-05 and +9.9 ps at the
cluster's sign-off, which times the partition by its view). Hold at FF is
the partition's own (+7.1 ps).

The figures with ports are reported, not judged, as the check's script
says: flat, each port's budget counts from the mean arrival over all sinks
of its clock, the partitions' flops included, which lies later than the
top's port registers. They are negative on this layout where they were not
on cluster-route-05: hold at FF reads -18.2 ps on ``rec0_data[200]``,
launched by ``u_merge0.link_data[200]`` with 355.6 ps of clock latency
against a reference of 416.9 ps. The cluster's sign-off times the same
ports against the mean of the registers that it sees and passes them; the
integration notes count the budgets from the mean arrival at the cluster's
port registers. The difference of the two references (about 60 ps) is a
weakness of the flat report, listed here, not a fix.

Flat clock
----------

.. code-block:: text

   Clock insertion and skew at SS, cluster level (ps, midway between early and late)
   clock       sinks macros earliest   latest     mean    skew late max early min
   clk_core   140255     72    515.1    568.1    541.5    53.0    607.9    480.3
   clk_mac      2672      0    291.9    324.0    305.4    32.1    346.1    271.8
   clk_ring     1048      0    344.0    382.5    358.0    38.5    408.1    321.3
   top part: 242.2 to 259.9 ps at the partition pins, over the 250 ps share

The top's part of ``clk_core`` reaches the partitions' pins at up to
259.9 ps at SS, 9.9 ps over its 250 ps share (264.3 ps on
cluster-route-05); the share is reported, not judged, and the sum keeps
26.9 ps to the 595 ps limit. The ring clock's skew is 38.5 ps (71.4 ps on
cluster-route-05). The partition's own tree is unchanged and still reaches
311.6 ps at SS.

Flat IR drop
------------

.. code-block:: text

   flat IR inputs: 8 partitions of 86590 cells, 33781 top cells, 658.1 mW, feed points VDD 2640 VSS 2220
   worst: u_feed7/u_ingress.u_even.u_macro,VDD,M1,447.4120,290.7840,0.695278
   flat IR VDD: PASS 0.67% (4.7 mV) against 2.50%
   worst: u_feed0/g_engine\[0\].u_engine.u_descriptors.u_macro,VSS,M1,6.3400,49.2000,0.011279
   flat IR VSS: PASS 1.61% (11.3 mV) against 2.50%

The figures are within 0.01 points of the grid model's flat 0.68% and
1.61%. The worst VSS point is still the descriptor SRAM of ``u_feed0``'s
first engine at the die's west edge.

Not run: the own checks' failure cases (``scripts/test_flat_checks.sh``
and the others) were not repeated on this layout; they do not depend on it.
