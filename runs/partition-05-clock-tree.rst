Partition clock tree and global route
=====================================

The placed partition of partition-04 (three engines, 70,763 cells after
synthesis) was taken through clock tree synthesis and global routing with
``make -f Makefile.flow cts-mdd_decoder global-route-mdd_decoder`` on four
threads, in a build folder of its own. ``make -f Makefile.flow
clock-report-mdd_decoder`` then measured insertion delay and skew at SS and FF
to every flop and SRAM clock pin (``CLOCK_REPORT_STAGE=5_1_grt
CLOCK_REPORT_WIRES=global_routing`` for the routed database). The budget is
that of the Specification, Clock tree budget: 270 ps of insertion inside the
partition and 100 ps of skew at every corner.

Tree settings
-------------

Both corners are loaded from the tree on, SS with the slow Liberty and FF
with the fast one, and the SRAMs' single view is read at both. Timing repair
moves from the tree step to the hook after it. That hook joins the SRAM clock
pins to the tree, reads the constraints again with the tree built (so that
the port budgets count from the new mean clock arrival) and then repairs
setup and hold together.

The tree is made of SLVT BUFx12 and its wires are estimated as M5. ASAP7's M5
runs in one direction only, so the clock is routed on M4 and M5 and
``MIN_CLK_ROUTING_LAYER`` stays at M4. The two layers differ by 5% in
resistance.

The skew limit given to the tree builder is 40 ps. The 100 ps of the budget
also have to hold the SRAM clock pins, which join the tree after it is built,
and what routing adds (2 ps at SS here).

The hold margin is 10 ps beyond the 8 ps of hold uncertainty, because flat
timing at the cluster reads hold inside a block 4 to 6 ps worse than the
block alone.

Nine SRAMs have eleven clock pins. Before the tree they are taken off their
clock nets, and afterwards each is joined to the nearest leaf net of its own
clock that is not behind a clock gate. In both runs the pins landed within
22 ps of the mean of ``clk_core`` and within 29 ps of that of ``clk_mac``.

Insertion delay
---------------

The first run met skew and missed insertion at SS by 69 ps. Its tree was ten
to eleven levels deep. Each of the 317 clock gates drove a subtree of its
own, and the eleven largest, in the ordering unit, each drive 190 registers
spread over about 65 x 168 um. The tree reached the gates up to 159 ps
before their last register, and every other register was delayed to match.

Each gate whose registers span more than 20 um or count more than 32 is now
copied before the tree, once for each compact group of its registers, by
halving the group's longer side. The copies share the gate's clock, enable
and scan enable. This added 953 copies to the 317 gates, and the gates were
then reached 58 ps before their last register. The tree builder's settings
were compared on the same placement, at its own estimate of insertion at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion at SS (ps)
   * - Gates as placed, BUFx12 SLVT, skew 40, slew 50
     - 308 to 338
   * - The same with every gate changed to SLVT
     - 308 to 338 (the tree builder sizes the gates itself)
   * - The same with the tree builder's own gate copies allowed
     - 308 to 338 (no copy made)
   * - Gates as placed, slew 60, leaf clusters within 50 um
     - 340 to 363
   * - Gates as placed, BUFx12, BUFx16f and BUFx24
     - 308 to 332
   * - The same with the tree builder's own gate copies allowed
     - 297 to 314
   * - Gates split (32 registers, 20 um), BUFx12 SLVT
     - 271 to 294
   * - Gates split, BUFx12, BUFx16f and BUFx24
     - 301 to 321
   * - Gates split, buffers at most 100 um apart
     - 273 to 301
   * - Gates split, leaf clusters of 64 within 40 um
     - 274 to 302
   * - Gates split, slew 40 at the registers
     - 317 to 338
   * - Gates split, skew limit 60 ps
     - 306 to 330
   * - Gates split into groups of 16 within 14 um
     - 290 to 318

The tree stays eight to nine levels deep. Its upper levels have a fanout of
two or three, at 33 to 58 ps a stage at SS. That trunk, from the
clock pin at the middle of the south edge to the far end 250 um away, is
what still misses the budget.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1, after the tree
     - Run 2, after the tree
     - Run 2, global route
   * - ``clk_core`` insertion SS (ps)
     - 299.6 to 339.2
     - 258.6 to 302.0
     - 275.5 to 321.0
   * - ``clk_core`` insertion FF (ps)
     - 203.1 to 233.8
     - 174.1 to 206.8
     - 187.1 to 213.3
   * - ``clk_core`` skew SS, FF (ps)
     - 39.7, 30.7
     - 43.4, 32.7
     - 45.5, 26.2
   * - ``clk_mac`` insertion SS, skew SS (ps)
     - 110.0, 32.2
     - 109.0, 31.0
     - 107.6, 30.5
   * - ``clk_ring`` insertion SS, skew SS (ps)
     - 131.7, 1.5
     - 131.4, 1.2
     - 136.8, 2.2
   * - Setup WNS, TNS at SS (ps)
     - +21.9, 0
     - +12.3, 0
     - +11.0, 0
   * - Setup WNS at FF (ps)
     - +144.9
     - +142.2
     - +137.4
   * - Hold WNS, TNS at SS (ps)
     - +23.6, 0
     - +21.8, 0
     - +25.1, 0
   * - Hold WNS, TNS at FF (ps)
     - +9.1, 0
     - +9.0, 0
     - +9.4, 0
   * - Hold buffers
     - 7,877
     - 4,567
     - 4,567 + 1,546
   * - Utilization
     - 59.0%
     - 58.5%
     - 59%

Insertion and skew come from the clock report, with wires estimated from the
placement after the tree and from the global routes after global routing.
Each figure is the arrival midway between the early and late (derated)
arrival. The slacks were read in one session for each corner, each with only
that corner's Liberty loaded. The clock report of the routed database shows
the miss:

.. code-block:: text

   clock     corner  sinks macros earliest   latest     mean   skew late max early min
   clk_core  slow    16461      9    275.5    321.0    294.0   45.5    345.1    255.8
   clk_core  fast    16461      9    187.1    213.3    199.1   26.2    229.1    174.3
   FAIL clk_core,slow insertion 321.0 ps over 270 ps

Run 2 had 3,611 hold misses after the tree. The worst were at SRAM write
inputs (-33 ps on the ingress buffers), and the last to be repaired were scan
inputs (SI) between neighbouring flops. Splitting the gates cut the hold
buffers from 7,877 to 4,567, and the repair after global routing added 1,546.

Global routing converged, with 113 gcell edges 114 tracks over the adjusted
capacity and none over the real capacity. M4 and M3 are the busiest layers,
at 51% and 49% of their tracks. The router found no antenna violations.

The report was seen to fail on two bad inputs. On the placed database, every
clock drove flops with no tree. On run 1 the insertion was 339.2 ps.

Open items
----------

* ``clk_core`` insertion at SS is 302 ps after the tree and 321 ps at global
  route, 32 and 51 ps over the partition's 270 ps. With the cluster's 270 ps
  that makes 591 ps of the 595 ps whole. This is a listed miss. The next step
  is a trunk of our own with a fanout of four or more per level, or a clock
  pin nearer the middle of the partition.
* Detailed routing was not run, because the tree misses its budget.
* Clock pin slew at TT misses sign-off's 60 ps at four pins of the globally
  routed partition: 63.5 ps at ``u_ingress.u_write.beat_data[51]``, 61.4 ps
  at engine 2's descriptor copy and 61.3 and 61.2 ps at two ``fq_valid``
  flops of engine 0. 48 pins are over 55 ps. At SS the worst pin reads
  79 ps, although the tree was built for 50 ps, and one leaf seen drives
  47 pins and 63 fF. The slews were read in a session for each corner with
  only that corner's Liberty. The cause of the gap to the tree builder's own
  figure was not found. Evening out the standing tree at a 35 ps aim left
  the worst pin at 80.5 ps after the tree, and keeping the cells in place
  during the repair after the tree did not change it either.
* Sign-off was not run on this layout, and extracted parasitics were not
  read.
* Equivalence of the netlist after the tree was not checked. It has 953
  clock gate copies and 333 cones of logic rebuilt by setup repair.
* Shift-mode hold was not checked. Scan inputs got hold repair in the
  functional mode only.
* The stage report written by the tree step (``4_cts_final.rpt``) is taken
  before the hook that joins the SRAMs and repairs timing, so its slacks
  (-294.85 ps) are not those of the saved database.
