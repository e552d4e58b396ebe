Integration notes
=================

The chip places two clusters, one for the A feed line and one for the B feed
line. Each is a hard block whose ports are listed in the Interface document.
This note collects what the chip's integrators need beyond the port list.

Neighbours and edges
--------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
   * - south
     - SerDes and MAC at the die edge, clock and reset generation
     - ``rx_*`` of the eight feeds, ``clk_*``, ``rst_*``, scan and test
   * - north
     - order-book block, abutting
     - ``rec0_*`` and ``rec1_*``, at the centre of the edge
   * - east
     - time distribution, ring master
     - ``time_now``, ``ring_in_*``, ``ring_out_*``

The record links and credits are budgeted for an abutting neighbour: 300 ps
of each core cycle belong to the order-book block. The order-book block and
the trigger block share one-cycle paths on ``clk_core`` with the cluster and
must balance their trees to the cluster's insertion figure, the mean clock
arrival over all of the cluster's sinks after its clock pin:

.. list-table:: ``clk_core`` at the cluster's sinks (run cluster-route-09, flat, sign-off parasitics of signoff-07)
   :header-rows: 1

   * - Corner
     - Insertion figure (mean)
     - Earliest
     - Latest
     - Skew
   * - SS
     - 461.6 ps
     - 432.2 ps
     - 489.7 ps
     - 57.6 ps
   * - TT
     - 371.2 ps
     - 342.6 ps
     - 400.1 ps
     - 57.5 ps
   * - FF
     - 323.6 ps
     - 296.0 ps
     - 352.8 ps
     - 56.8 ps

The top's port registers sit with its other flops, 4.4 ps after the figure at
SS, 11.0 ps at TT and 14.7 ps after it at FF, and the cluster's own constraints allow for
that (Specification, Port budgets). The flat timing check judges the port
paths against the figure itself, at every corner.

Start-up
--------

1. Start all three clocks, then release ``rst_mac_n``, ``rst_ring_n`` and
   ``rst_core_n``. The core reset must be asserted together with the ring
   reset at power-up.
2. Wait for the dictionary sweep (256 core cycles). Until it ends, the
   partitions' ring nodes pass frames on without taking them and
   ``rx_tready`` stays low.
3. Grant the link credits (the order-book block's buffer depth, at most 15).
4. Write the templates with broadcast ring writes and repeat any frame that
   comes back with ``missed`` set. Template lengths and descriptors are
   undefined after power-up until written.
5. Start traffic.

A core reset later clears everything in flight on the cluster's core side
and the dictionaries, and keeps the templates.

Ring master
-----------

The ring leaves and enters the cluster at the east edge. The master sends
8-byte frames and reads them back after one pass; each node adds two ring
cycles. A unicast frame that returns without ``done`` is repeated. After
``rst_ring_n`` rises the master must keep ``ring_in_frame`` low for at least
four ring cycles, because the nodes are still in reset for two or three of
them and then wait for ``ring_in_frame`` low before they count bytes
(Interface, Register ring). A frame started earlier never comes back.

Power
-----

.. list-table:: Macro power figures for IR analysis
   :header-rows: 1

   * - Macro
     - Use
     - Count per partition
     - Power
   * - ``fakeram_256x64``
     - dictionary bank
     - 4
     - 4 mW each
   * - ``fakeram7_256x32``
     - descriptor copy
     - 3
     - 2 mW each
   * - ``fakeregfile_128x64``
     - ingress buffer
     - 2
     - 3 mW each

A partition's macros take 28 mW. The partition's supply pins are its M5
straps; the cluster straps them from M6 every 2.16 um and feeds M6 from M7.
The static IR-drop limit of 2.5% per rail is shared 1.0% to the partition
and 1.5% to the cluster. A cluster that places the partition under another
grid must meet its M5 pins at least as densely, because the partition's
SRAMs draw their 4 to 7 mW each through the few pins above them.

Test
----

Thirteen scan chains leave the cluster: chains 0 to 7 (``clk_core``), 8
(``clk_mac``) and 9 (``clk_ring``) run through the eight partitions in order,
and chains 10 and 11 (``clk_core``) and 12 (``clk_ring``) hold the cluster's
own registers. Shift runs at 100 MHz with every clock at 10 ns and
``scan_en`` and ``test_mode`` high. ``test_mode`` hands the reset inputs
straight to the registers.
Chain lengths and polarity are listed in the Specification (Clocks, resets
and test). Every chain of the cluster is true in both steppings.

.. list-table:: Chain lengths of the cluster by stepping (scan shift check)
   :header-rows: 1

   * - Chain
     - ``rev_a``
     - ``rev_b``
   * - 0, 3 to 6
     - 16,464
     - 16,464
   * - 1, 2
     - 16,464
     - 16,448 and 16,416
   * - 7
     - 16,424
     - 16,424
   * - 8, 9, 10, 11, 12
     - 2,656, 944, 4,284, 4,284, 86
     - the same

In ``rev_b`` the arbiters' eight pointer flops are gone, two from chain 1
and six from chain 2 of every partition.

Steppings
---------

``rev_a`` and ``rev_b`` differ only in the dictionary bank arbiters of the
partition: ``rev_b`` grants the oldest requesting message, as the
Specification describes. Pins, outline, macros, clock tree and the top are
the same, and ``rev_b``'s partition is an ECO of ``rev_a``'s routed
database. No record or dictionary value differs between them; the replay
count register and the interleaving of feeds on a link can.
``make cluster-rev_b`` builds the cluster of ``rev_b``: rev_a's top database
as it stands, with the partition's views written again from ``rev_b``'s
partition, one corner a session, and the GDS merged with ``rev_b``'s
partition. The top's DEF is byte for byte ``rev_a``'s, and its sign-off
configuration holds the whole top frozen. The partition's timing views of
the two steppings have the same pins and arcs and the same LEF abstract.
Their values differ only where the ECO routed three clock leaf nets again:
by at most 0.5 ps at SS, and at TT and FF by up to 6 ps on the setup
constraint of ``rst_core_n``, which reaches registers on those leaves
(``rev_b`` is the easier one), and in the cell area (18,015.5 against
18,019.4 um2 at SS). Run cluster-route-09 compares them.

RTL freeze
----------

The RTL was frozen at commit 9a106e7. Coverage runs in CI with the bench
(100% of lines and 99.8% of branches). A later RTL change needs a reason
from a report, a review or a failing test, and is listed here with it.

The signed-off layouts and views (partition-11, its ``rev_b`` ECO
partition-rev_b-02, and cluster-route-09) were built from the RTL of
commit 374f353, which holds every change below but the last; the sign-off
runs read the RTL of 785a51b, whose last change is outside synthesis and
leaves the netlist the same.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Change
     - Reason
   * - The prefix pass frees buffer words as each message retires, up to
       the start of the oldest message in flight, not only at the packet's
       last record (``mdd_prefix``, ``mdd_ingress_read``)
     - Packets over 1,024 bytes took 9.44 to 13.55 cycles a message against
       8 (Design review, row 33)
   * - The ring node takes every frame addressed to it while its core
       domain is able, not only with ``busy`` clear, and a read it takes
       withdraws an unfetched result and an older read still in flight
       (``mdd_ring_node``)
     - Broadcast writes kept on the ring back to back never completed
       (Design review, row 30)
   * - The cluster's ``core_able``, which starts the record FIFOs' first
       credits, rises at the eighth core edge after the cluster's core reset
       release instead of the first (``mdd_cluster``)
     - A partition released three or more core edges after the cluster lost
       its first credits (Design review, row 32)
   * - The ingress write side takes its one-time reset events (the drop
       record, the clearing of ``packet_open`` and ``discard``, the buffer
       write enable) from registered copies of its reset synchronizer
       outputs, and the ring node's request toggle and ``busy`` follow its
       launch register alone (``mdd_ingress_write``, ``mdd_ring_node``)
     - A MAC reset could lose or double an open packet's drop record
       (Design review, row 31)
   * - The ordering unit's commit passes to the next message once the
       committing one has had no dictionary access left for three cycles,
       not only at its retire (``mdd_order``, ``mdd_order_pending``,
       ``mdd_engine``, ``mdd_decoder``)
     - Write-heavy templates ran one message at a time when their written
       fields came first (Design review, rows 19 and 34)
   * - The ring node's ``round_trip`` assertion, which flags a launch that
       finds the previous access still out, starts after the node's first
       ring reset and stands outside synthesis (``mdd_ring_node``)
     - The sign-off's gate-level simulation, which starts from a random
       state, fired it at the first ``clk_ring`` edge
