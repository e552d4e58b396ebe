Partition clock trunk
=====================

The clock tree of partition-05 left ``clk_core`` at 302 ps of insertion after
the tree and 321 ps at global route at SS, against the 270 ps of the
Specification, Clock tree budget. Here we placed a trunk of our own down to a
grid of taps and let the tree builder work only below the taps. The trunk
does not meet the budget either. It ends 11 ps later than the builder's own
tree after the tree step and 5 ps earlier at global route, so the flow keeps
the builder's tree for now.

Trunk
-----

The ``clk_core`` pin sits on the south edge at x = 112.3 um, 49 um east of
the middle of the 125.9 um wide core. A BUFx24 next to the pin drives a
second BUFx24 at the middle of the lower half (63, 62 um), which drives the
upper half buffer at (63, 187 um). The two hops are about 110 and 125 um,
close to the best repeater spacing for M5 at SS. The lower half is fed
through two more BUFx24 beside the first hop, so that its taps arrive about
20 ps later and meet those of the upper half (161 against 171 ps late at SS).

The core is cut into a grid of two columns and four rows. Each region has a
BUFx16f tap beside its half buffer, and every register and clock gate copy
of ``clk_core`` is moved onto the tap of its region. The tap drives the long
wire into its region, so the builder's own root lands among the registers.
The trunk nets get a rule of double width and spacing on M4 and M5.

The builder gets the eight tap nets, ``clk_mac`` and ``clk_ring`` with
``-clk_nets``. Nets behind the clock gates are left out, so the builder adds
no buffers there, and every gate copy is sized up from ICGx1 to ICGx4
SLVT before the tree (the builder then picks ICGx8DC for some). The trunk is
built by ``flow/mdd_decoder/clock_trunk.tcl``. It is not called by the flow.
The runs below used a pre-tree hook that sources the committed one and then
the trunk script, given as ``PRE_CTS_TCL`` on make's command line. To adopt
the trunk, the last line of ``pre_cts.tcl`` sources ``clock_trunk.tcl``.

Trials
------

The trials ran only the tree step on the placed database, without the hook
after the tree (no SRAM clock pins, no timing repair), and read the clock
report with placement wires. Their figures sit 5 to 15 ps below those of full
runs of the same structure. The cause of that gap was not looked into.

.. list-table::
   :header-rows: 1

   * - Structure
     - Insertion at SS (ps)
     - Skew at SS (ps)
   * - Builder alone, as committed
     - 263.9 to 287.5
     - 23.6
   * - Builder alone, gates sized up, nothing built behind them
     - 268.0 to 289.7
     - 21.7
   * - Spine of four BUFx24 with a tap row at each, eight taps at region
       centres, gated nets given to the builder
     - 185.9 to 385.6
     - 199.7
   * - Two hops to the half buffers, eight taps at region centres, gates
       sized up
     - 258.8 to 320.3
     - 61.4
   * - The same with 16 taps through four branch buffers
     - 257.8 to 335.2
     - 77.5
   * - Eight taps, leaf clusters of 64 within 60 um
     - 244.4 to 321.6
     - 77.1
   * - Eight taps, BUFx16f and BUFx24 allowed in the builder's tree
     - 237.7 to 318.4
     - 80.7
   * - Eight taps beside the half buffers
     - 243.4 to 308.9
     - 65.5
   * - Taps beside the half buffers, one for each 1,200 registers (21 taps)
     - 214.6 to 311.3
     - 96.6
   * - The same, one for each 600 registers (40 taps)
     - 222.4 to 311.1
     - 88.7

The structure with eight taps beside the half buffers went through the full
flow twice, first as it stood (313.5 ps and 71.4 ps of skew after the tree)
and then with the lower half held back, which is the run below.

The double-width rule takes 25 ps off the upper half buffer's arrival (152.5
to 127.8 ps late at SS) when the placement estimate is made in the session
that assigns the rule. Read back from the database, the same nets time as
single width, so none of the figures here after the tree credit the rule.
Triple width gave 119.4 ps in the same session check.

Why the trunk does not gain
---------------------------

The trunk is faster than the builder's upper levels. It reaches the upper
half buffer (y = 187 um) at 149 ps late, and the builder's own tree is at
y = 212 um after 185 ps. Below each tap, though, the builder starts a new
tree with a root buffer of its own and four to five levels, and spends about
155 ps on a region of 63 x 62 um. Its single tree spends 120 ps from
y = 212 um to the last register. The latest sink after the tree shows this:

.. code-block:: text

   clk_core_trunk_upper_half    BUFx24   ( 63.7, 186.6) fanout  4 arr 148.63
   clk_core_tap2_1              BUFx16f  ( 62.9, 187.4) fanout  1 arr 170.70
   clkbuf_0_clk_core_tap2_1     BUFx12   ( 84.8, 162.0) fanout  3 arr 201.41
   clkbuf_2_1_0_clk_core_tap2_1 BUFx12   ( 86.0, 158.8) fanout  3 arr 228.95
   clkbuf_3_5__f_clk_core_tap2_1 BUFx12  ( 99.0, 165.5) fanout  6 arr 259.20
   clkbuf_4_6__f_clk_core_tap2_1 BUFx12  (104.7, 170.6) fanout  2 arr 285.99
   clkbuf_leaf_75_clk_core_tap2_1 BUFx12 (108.2, 178.7) fanout 28 arr 325.38

Smaller regions (16, 21 or 40 taps) did not shorten the builder's trees
enough to pay for the wider trunk, and they raised skew, because each tree is
balanced only within itself.

Results
-------

Both runs were taken through ``make -f Makefile.flow cts-mdd_decoder
global-route-mdd_decoder`` on four threads from the same placed database.
Insertion and skew come from the clock report. Slacks were read in one
session for each corner with only that corner's Liberty. Clock pin slew was
read at TT with the global routes, over every flop and SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Builder tree, after the tree
     - Builder tree, global route
     - Trunk, after the tree
     - Trunk, global route
   * - ``clk_core`` insertion SS (ps)
     - 258.6 to 302.0
     - 275.5 to 321.0
     - 263.6 to 312.9
     - 262.7 to 315.9
   * - ``clk_core`` insertion FF (ps)
     - 174.1 to 206.8
     - 187.1 to 213.3
     - 180.0 to 219.6
     - 175.9 to 216.1
   * - ``clk_core`` mean SS (ps)
     - 276.9
     - 294.0
     - 285.3
     - 283.4
   * - ``clk_core`` skew SS, FF (ps)
     - 43.4, 32.7
     - 45.5, 26.2
     - 49.2, 39.6
     - 53.1, 40.2
   * - ``clk_mac`` insertion, skew SS (ps)
     - 109.0, 31.0
     - 107.6, 30.5
     - 121.5, 31.4
     - 122.6, 30.2
   * - ``clk_mac`` insertion, skew FF (ps)
     - 73.3, 26.3
     - 74.2, 27.4
     - 83.9, 26.8
     - 84.4, 25.9
   * - ``clk_ring`` insertion, skew SS (ps)
     - 131.4, 1.2
     - 136.8, 2.2
     - 131.4, 1.2
     - 139.4, 2.0
   * - ``clk_ring`` insertion, skew FF (ps)
     - 89.2, 1.2
     - 95.4, 2.4
     - 89.2, 1.3
     - 97.6, 2.2
   * - Setup WNS, TNS at SS (ps)
     - +12.3, 0
     - +11.0, 0
     - +9.7, 0
     - +7.1, 0
   * - Setup WNS at FF (ps)
     - +142.2
     - +137.4
     - +153.0
     - +159.9
   * - Hold WNS, TNS at SS (ps)
     - +21.8, 0
     - +25.1, 0
     - +24.5, 0
     - +27.5, 0
   * - Hold WNS, TNS at FF (ps)
     - +9.0, 0
     - +9.4, 0
     - -1.4, -1.5
     - +9.9, 0
   * - Hold buffers
     - 4,567
     - 4,567 + 1,546
     - 3,879
     - 3,879 + 1,219
   * - Worst clock pin slew at TT (ps)
     - not read
     - 70.9 (7 pins over 60)
     - not read
     - 66.4 (1 pin over 60)

The clock report of the trunk at global route:

.. code-block:: text

   clock     corner  sinks macros earliest   latest     mean   skew late max early min
   clk_core  slow    16461      9    262.7    315.9    283.4   53.1    336.9    243.5
   clk_core  fast    16461      9    175.9    216.1    193.5   40.2    229.9    163.6
   clk_mac   slow      336      2     92.4    122.6     95.5   30.2    131.5     85.2
   FAIL clk_core,slow insertion 315.9 ps over 270 ps

The worst slew at TT is at an SRAM write clock in both runs
(``u_ingress.u_odd.u_macro/wclk`` and ``u_ingress.u_even.u_macro/wclk``),
whose nearest ``clk_mac`` leaf is 24 to 34 um away. The ``clk_mac`` tree
comes out 12 ps later with the trunk (90 against 78 ps at its flops at SS),
although the builder gets the same net. The cause was not looked into.

Open items
----------

* ``clk_core`` insertion at SS still misses the partition's 270 ps, by 43 ps
  after the tree and 46 ps at global route with the trunk. This is a listed
  miss. The trunk is not adopted, because it is 11 ps later after the tree
  and its skew is 6 to 8 ps larger, for 5 ps less insertion at global route.
* No structure tried ended below 287 ps at SS. At the trunk's 0.5 ps per um,
  the pin's 49 um offset from the middle costs about 25 ps to the far corner
  (an estimate, not a run). A clock pin at the middle of the south edge, or
  nearer the middle of the partition, is the next step, and needs a change
  to the pin plan.
* Hold at FF read -1.4 ps (TNS -1.5 ps) after the tree in a session with
  only the fast Liberty, although the repair with both corners loaded ended
  at +10 ps. The repair at global route brought it to +9.9 ps. The endpoint
  was not looked into.
* The gain of the double-width rule was not measured from the database.
  Detailed routing, extraction and sign-off were not run on either layout.
* Equivalence of the netlist with the trunk and the resized clock gates was
  not checked, and shift-mode hold was not checked.
