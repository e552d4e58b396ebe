Own checks of the sign-off in one go
====================================

``make -k own-checks`` ran at the end of ``make signoff`` in the clone of
``runs/signoff-05.rst`` (commit 9b44799), on the netlists, SPEF files, DEFs
and power tables that the two sign-off runs wrote for partition-10 and
cluster-route-07. Every check passed, and the target ended with exit
status 0.

The excerpts below come from a second build of the same content (commit
3e15fe7, whose changes after 9b44799 are notes only) on another machine:
``make layouts``, then the sign-off's parasitics and slack checks of both
levels (``--only parasitics,slack``), then the same own checks but the flat
IR drop. Its ECO stage, its slack at both levels and every own-check figure
below came out the same as in the run of record. The flat IR drop was not
repeated, because the sign-off's power check alone reads no workload
activity; its figures are those that the run of record printed.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Check
     - own-checks-04
     - own-checks-05
   * - Scan shift, partition
     - PASS, 10 of 10 chains
     - PASS, 10 of 10 chains
   * - Scan shift, cluster with the partition's netlist in all eight copies
     - PASS, 13 of 13 chains
     - PASS, 13 of 13 chains (16,448 flops at most, chain 10 inverting)
   * - Four-state reset check
     - PASS, 925 core samples, 0 errors
     - PASS, 925 core samples, 0 errors
   * - Flat timing, six mode and corner sessions, register to register
     - PASS, setup +5.6 ps (SS), hold +7.1 ps (FF)
     - PASS, setup +23.6 ps (SS), hold +6.2 ps (FF)
   * - Flat clock, cluster level, ``clk_core`` at SS (limits 595 and 100 ps)
     - PASS, 568.1 ps, skew 53.0 ps
     - PASS, 539.8 ps, skew 80.7 ps
   * - Flat clock, partition alone, ``clk_core`` at SS (share 310 ps)
     - FAIL, 311.6 ps
     - PASS, 281.3 ps, skew 38.2 ps
   * - Flat IR drop, both levels (2.5% per rail)
     - PASS, VDD 0.67%, VSS 1.61%
     - PASS, VDD 0.68%, VSS 1.61%
   * - Utilization
     - PASS, 59.9% and 86.7%
     - PASS, 59.4% (45% to 70%) and 86.8% (85% to 95%)
   * - Vt mix, SLVT share (at most 32%)
     - PASS, 3.5% and 7.9%
     - PASS, 2.8% (2,411 of 85,321) and 15.6% (5,275 of 33,719)

Flat timing
-----------

.. code-block:: text

   flat timing func SS: PASS register-to-register setup WNS 23.6, hold WNS 15.9 ps (with ports: setup 23.6, hold -35.0)
   flat timing func FF: PASS register-to-register setup WNS 297.7, hold WNS 6.2 ps (with ports: setup 190.9, hold 1.5)
   flat timing func TT: PASS register-to-register setup WNS 205.2, hold WNS 8.8 ps (with ports: setup 149.0, hold 8.8)
   flat timing shift SS: PASS register-to-register setup WNS 9021.1, hold WNS 15.9 ps (with ports: setup 4877.3, hold -23.1)
   flat timing shift FF: PASS register-to-register setup WNS 9365.5, hold WNS 6.2 ps (with ports: setup 5229.0, hold 1.5)
   flat timing shift TT: PASS register-to-register setup WNS 9239.6, hold WNS 8.8 ps (with ports: setup 5075.0, hold 8.8)

Register-to-register setup at SS gained 18 ps. The port paths are reported, not judged, as
before. At SS their hold reads -35.0 ps on ``rec0_data[147]``, launched by
``u_merge0.link_data[147]``, because flat the port budgets count from the
mean arrival over all sinks of ``clk_core`` (500.2 ps), later than the
top's port registers (459 to 490 ps). The cluster's sign-off times the same
ports against the mean of its own port registers and passes them (15.0 ps
from that mean at most). The difference of the two references is a
weakness of the flat report, listed here, not a fix.

Flat clock
----------

.. code-block:: text

   Clock insertion and skew at SS, cluster level (ps, midway between early and late)
   clock       sinks macros earliest   latest     mean    skew late max early min
   clk_core   140255     72    459.1    539.8    500.2    80.7    578.4    426.4
   clk_mac      2672      0    254.5    283.2    264.7    28.7    302.9    236.5
   clk_ring     1048      0    365.3    418.9    392.8    53.6    447.4    341.1

   clk_core split at SS (ps)
   part            pin   sinks inner min inner max    skew
   u_feed0       241.5   16461     235.2     273.4    38.2
   u_feed1       238.4   16461     234.2     272.3    38.2
   u_feed2       239.7   16461     234.3     272.5    38.2
   u_feed3       245.0   16461     241.1     279.3    38.2
   u_feed4       260.5   16461     230.2     268.4    38.2
   u_feed5       260.2   16461     230.4     268.6    38.2
   u_feed6       271.4   16461     230.2     268.4    38.2
   u_feed7       271.2   16461     230.2     268.3    38.2
   top               -    8567     459.1     490.1    31.1   (arrival from the cluster pin)
   top part: 238.4 to 271.4 ps at the partition pins, over the 250 ps share

   clock flat cluster SS: PASS clk_core 539.8/80.7 ps against 595 and 100 ps
   clock flat cluster FF: PASS clk_core 387.7/66.1 ps against 595 and 100 ps
   clock flat cluster TT: PASS clk_core 439.2/65.2 ps against 595 and 100 ps
   clock flat partition SS: PASS clk_core 281.3/38.2 ps against 310 and 100 ps

The partition's own tree now keeps its share (281.3 ps against 310 ps).
Two figures got worse and are listed as weaknesses:

* The top's part reaches the partitions' pins at 238.4 to 271.4 ps at SS,
  over its 250 ps share (reported, not judged). The north row (``u_feed4``
  to ``u_feed7``) comes out 15 to 33 ps later than the south row, at FF
  too (193.3 to 203.4 ps against 157.3 to 165.0 ps). The layout flow's own
  extraction balanced these pins to 235.2 to 250.0 ps; on the sign-off's
  parasitics the long M6 and M7 trunk wires to the north row carry 34 to
  44 ps of delay each. Balancing on the sign-off's parasitics, or a
  repeater halfway along those wires, is the next step; neither was tried.
* The skew of ``clk_core`` rose from 53.0 to 80.7 ps at SS (limit 100 ps).
  The top's flops come out at 459.1 to 490.1 ps, earlier than the
  partitions' latest sinks (539.8 ps), because the balance aims the mean
  of the top's flops at the mean of the partitions' sinks, and the
  partitions are now spread by the north row's late pins as well as by
  their own 38.2 ps.

The ring clock's top part (316.6 to 353.1 ps at SS) is also over 250 ps.
That share is written for ``clk_core``; ``clk_ring`` runs at 4 ns and its
figures are reported only.

Flat IR drop
------------

From the run of record: PASS, VDD 0.68% and VSS 1.61% against 2.5% per
rail. Its report lines were not kept with this record.

Not run: the own checks' failure cases (``scripts/test_flat_checks.sh``
and the others) were not repeated on this layout; they do not depend on it.
