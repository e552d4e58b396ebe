Cluster power grid for the IR-drop limit
=========================================

Sign-off of cluster-route-04 read 3.49% (VDD) and 4.08% (VSS) of static
drop at the top against its 1.5% share. We looked at where the drop comes
from, measured the sum of both levels with a flat run of our own, and
rebuilt the top grid.

How sign-off draws a partition
------------------------------

The check's solver ties each instance of a hardened block to one node, from
which it draws the block's power (81.1 mW for each partition, its own run's
figure). That node joins a terminal at the centre of every rectangle of the
block's supply pins. Our abstract writes each M5 strap as one rectangle the
full height of the partition and two 24 nm stubs at its ends, so each
partition draws its current at 174 points on three lines: its bottom edge,
its centre and its top edge. On cluster-route-04 the strap at x = 63.9 um
of ``u_feed0`` carried 0.79 mA up its last 3.6 um to the bottom end, and
the M6 to M7 vias of the top's strap at y = 18.7 um, the first above the
south row's lower edge, carried up to 5.8 mA, the largest currents of the
grid. The worst nodes were the partitions' centres (0.6756 V at
``u_feed1``).

To see how much of this belongs to the model, the same partition abstract
was cut into 5.4 um pieces of each strap (a trial copy, not committed), so
that the solver draws the current all along the straps. The old grid then
read 0.80% and 0.84% in a trial run of the same solver, against 4.16% and
4.09% with the whole straps: five times less, for the same metal. Neither
figure is the layout's own, so neither was taken as the answer.

Flat run
--------

The specification's limit (2.5% per rail) holds for both levels together.
``make -f scripts/flat.mk flat-ir`` (new, ``scripts/flat_ir.py`` and
``scripts/flat_ir.tcl``) writes one DEF of the whole supply network, with the
top's grid and cells, and each partition's rails, straps, vias, cells and
SRAMs copied in at its origin (727,433 cells with power), and loads every
cell with its power from the two sign-off runs' tables (657.9 mW in all,
the SRAMs with the specification's macro power). It feeds the grid at the
feed points of the top's sign-off configuration and takes the layer
resistances from the platform's RC file. It runs in under a minute a net.

On the sign-off files of cluster-route-04 it fails, as it should:

.. code-block:: text

   loads: 727433 of 727433 instances, 657.9 mW
   worst: u_feed0/g_engine\[0\].u_engine.u_descriptors.u_macro,VDD,M1,6.3400,53.3280,0.675812
   flat IR VDD: FAIL 3.46% (24.2 mV) against 2.50%
   worst: u_feed0/g_engine\[0\].u_engine.u_descriptors.u_macro,VSS,M1,6.3400,52.9440,0.048853
   flat IR VSS: FAIL 6.98% (48.9 mV) against 2.50%

OpenROAD's own solver on the same flat DEF read 3.13% for VDD (15 minutes,
8 GB), so the check's solver is the more pessimistic of the two by about
0.3 points. With a limit of 0.01%, and with a power table that names a cell
the layout does not hold, the check fails with its own message (both cases
are in ``scripts/test_flat_checks.sh``).

The flat map shows where the real drop lies: at the partitions' SRAMs,
which draw 4 to 7 mW each through the few M5 straps above them, worst at the
descriptor copies on the partitions' west edges; and for VSS along the
die's west and east edges, where the VSS bump array (offset by 25 um from
the VDD array) leaves 50 um to the first column of bumps. The interior of
each partition read 5 to 10 mV.

Grid trials
-----------

The trials changed only the top's M6 and M7 straps, on the floorplan of
cluster-route-04, and were judged with the sign-off model (OpenROAD's
solver on the partitions as loads, the feed points generated from each
trial's M7 straps) and with the flat run. Strap widths stop at 0.608 um:
the rules allow at most 640 nm and an odd multiple of 32 nm.

.. list-table::
   :header-rows: 1

   * - M6 straps
     - M7 straps
     - Sign-off model VDD / VSS
     - Flat VDD / VSS
   * - 0.288 um at 5.4 um
     - 0.544 um at 10.8 um
     - 4.16% / 4.09%
     - 3.46% / 6.98%
   * - 0.608 um at 5.4 um
     - 0.544 um at 10.8 um
     - 3.30% / 3.87%
     - 2.44% / 4.51%
   * - 0.288 um at 5.4 um
     - 0.544 um at 5.4 um
     - 2.87% / 2.99%
     - 2.25% / 6.37%
   * - 0.608 um at 5.4 um
     - 0.608 um at 5.4 um
     - 2.19% / 2.68%
     - 1.60% / 3.91%
   * - 0.608 um at 5.4 um
     - 0.608 um at 2.7 um
     - 1.70% / 2.04%
     - 1.29% / 3.19%
   * - 0.608 um at 2.7 um
     - 0.608 um at 5.4 um
     - 1.58% / 1.76%
     - 1.08% / 2.47%
   * - 0.608 um at 2.7 um
     - 0.608 um at 2.7 um
     - 1.22% / 1.13%
     - 0.83% / 1.95%

Only the last grid meets both the top's share in the sign-off model and the
limit of both levels flat. Denser M7 puts more straps under each bump's pad
(about six instead of one or two), and denser, wider M6 carries the current
across to the partitions' M5 pins, whose V5 arrays grow from two cuts a
crossing to eighteen. It takes about half of M6 and M7; the top's signals
used 3.6% of M6 and 4.8% of M7 on cluster-route-04. A trial that kept the
old grid outside the partitions and put the dense straps in the partitions'
macro grid cut the core grid's straps at the partitions' halos and left
the channels' cells unconnected (12.9% flat); it was dropped.

The rebuilt layout
------------------

``flow/mdd_cluster/pdn.tcl`` now draws M6 and M7 at 0.608 um on a 2.7 um
pitch. The cluster was rebuilt from the floorplan on the same netlist
(``CLUSTER_BUILD=build/cluster-grid``, eight threads, 5 minutes). It routed
with no overflow and no router violation, but the ECO stage failed on
setup: -67.9 ps on the extracted wires, against +14.4 ps at the same stage
of cluster-route-04.

Three causes were taken in turn, each judged on the routed top.

1. The flow's clock report after the tree put ``u_feed6``'s ``clk_core`` pin
   at 296.2 ps against 256.1 ps before, with 85.4 ps of skew against 47.1.
   Its pin buffer had been legalized from the row channel to (269.95,
   291.60), 66 um away, because the row channel beside the pin was full of
   the long wires' repeaters. The trunk's buffers are now fixed on the
   nearest free row site before the legalizer runs
   (``partition_clock_trunk.tcl``), and it moves the other cells instead.
   The pins then came at 233.6 to 241.9 ps, and setup after routing at
   -40.6 ps.

2. The failing ends were twelve of the merges' ``ahead_*`` registers (the
   stamp comparators, 27 gates deep) and the record FIFO clock-gate enables
   of ``g_feed[3]``. Removing every other M6 strap above the north row in a
   trial copy of the routed database changed their slack by 0.4 ps, so the
   straps' capacitance was not the cause; the band's cells had been placed
   and repaired differently. The ECO stage now repairs setup on the
   extracted wires, sizing and threshold swaps first and buffers after
   (``router_setup_size``, ``router_setup_repair``). It reached -23.4 ps by
   sizing and -13.0 ps after buffering and routing, and still failed.

3. The band was given 4 um more, taken from the south strip, which held
   334 um2 of cells in its 8,099 um2 (``CLUSTER_BAND`` 36, ``CLUSTER_SOUTH``
   10; the die grows by 0.27 um to 535.68 x 559.44 um, 1.044 tall to wide,
   within the floorplan rules). Rebuilt from the floorplan
   (``build/cluster-band``): setup +25.2 ps on the extracted wires before
   the ECO stage and +26.5 ps after it, hold +7.3 ps, no router violation.

The flow's clock report on that layout then showed ``clk_ring`` with
101.4 ps of skew at SS: the ring node's flops at 460 ps against the
partitions' ring sinks from 359.6 ps. One tree net, 160 um up the column
channel between ``u_feed4`` and ``u_feed5``, reached 262.5 ps of slew at the
next tree buffer, which took 125 ps. The ECO stage had left it because it
skipped clock nets; it now gives such a net a BUFx16f midway. On the
rebuilt ECO (``build/cluster-ring``, the layout that was signed off):

.. code-block:: text

   Nets within 25% of the slew limit at SS: 6
     buffer eco_clock_slew26740 on clknet_7_0_0_clk_ring at {130.20 388.39}, driver clkbuf_7_0_0_clk_ring/Y, 262.5 ps at clkbuf_8_0_0_clk_ring/A
   After the ECO (6 slew buffers)
     setup WNS 26.5 ps, hold WNS 7.3 ps
     slew violations: 0
     capacitance violations: 0

.. list-table:: Flow's clock report on the final extracted wires, SS
   :header-rows: 1

   * - Figure
     - cluster-route-04
     - build/cluster-band
     - cluster-route-05
   * - ``clk_core`` insertion / skew
     - 527.6 / 38.1 ps
     - 552.2 / 36.3 ps
     - 552.2 / 36.3 ps
   * - ``clk_core`` partition pins
     - 213.6 to 230.9 ps
     - 239.8 to 252.0 ps
     - 239.8 to 252.0 ps
   * - ``clk_ring`` insertion / skew
     - 342.1 / 41.5 ps
     - 461.0 / 101.4 ps
     - 426.1 / 66.5 ps

The partitions' pins now come up to 252.0 ps, 2 ps over the top's 250 ps
share, while the whole tree keeps 43 ps to the 595 ps limit.

Sign-off and own checks
-----------------------

The full sign-off of this layout (``runs/signoff-03.rst``) ends SIGNOFF
OPEN with 27 checks passing, DRC and LVS among them, and ir open:

.. code-block:: text

   fail drop/VDD: 1.5317 % (at most 1.5), 10.7 mV at u_feed1 (199.776, 136.175)
   fail drop/VSS: 1.5519 % (at most 1.5), 10.9 mV at u_feed0 (63.72, 136.175)

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-route-04
     - cluster-route-05
   * - Sign-off IR drop at the top, VDD / VSS (share 1.5%)
     - 3.49% / 4.08%
     - 1.53% / 1.55%
   * - Flat IR drop of both levels, VDD / VSS (limit 2.5%)
     - 3.46% / 6.98%
     - 0.82% / 2.08%
   * - Setup / hold at sign-off
     - +7.9 / +6.2 ps
     - +10.9 / +6.3 ps
   * - Flat register-to-register setup at SS / hold at FF
     - +3.9 / +7.1 ps
     - +12.6 / +7.1 ps
   * - Flat ``clk_core`` insertion / skew at SS
     - 549.7 / 64.3 ps
     - 574.6 / 59.7 ps
   * - Top part of ``clk_core`` at SS (share 250 ps)
     - 211.6 to 239.4 ps
     - 243.7 to 264.3 ps
   * - Power of the workload, TT
     - 657.9 mW
     - 657.6 mW

The share is still missed by 0.03 and 0.05 points. In the sign-off model
the worst nodes are the partitions' own load nodes, at the south row for
VDD (whose three lines of load at y = 11.4, 136.2 and 261.0 um lie 5 to
8 um from the nearest VDD feed points) and at the west and east columns for
VSS. The flat run shows the VSS drop rising towards the die's west and east
edges, where the first VSS bumps stand 50 um in; there the top's part of
the drop is about 1.85%, so the top's share is missed in the flat model as
well, though the sum is within 2.5%. The straps cannot be made wider, so
the next grid must carry VSS to the edges otherwise, for example with more
M6 per pitch along the edge columns; this was not tried.

Not run: ``make layouts`` from a fresh clone at the present flow, and a
byte-for-byte comparison with ``build/cluster-ring``.
