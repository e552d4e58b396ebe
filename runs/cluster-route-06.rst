Cluster on a denser top grid, from a clean checkout
===================================================

cluster-route-05 missed the top's 1.5% share of static IR drop by 0.03
(VDD) and 0.05 (VSS) points, with M6 and M7 straps of 0.608 um (the widest
legal) on a 2.7 um pitch. This run halves the gap between straps of one net
again and is the first cluster built and signed off by ``make signoff`` from
a fresh clone.

Grid trials
-----------

The trials reused the model of cluster-route-05 (OpenROAD's solver on the
top's grid, each partition drawn at its M5 pin shapes with its own run's
power, feed points generated from each trial's M7 straps; a scratch harness
that was not committed). On the grid of cluster-route-05 it read 1.56%
(VDD) and 1.55% (VSS), against the sign-off's 1.53% and 1.55%.

.. list-table::
   :header-rows: 1

   * - M6 straps
     - M7 straps
     - Model VDD / VSS
     - Flat VDD / VSS
   * - 0.608 um at 2.7 um
     - 0.608 um at 2.7 um
     - 1.56% / 1.55%
     - 0.82% / 2.08% (own check, signed-off files)
   * - 0.608 um at 2.16 um
     - 0.608 um at 2.7 um
     - 0.95% / 1.45%
     - 0.75% / 1.80%
   * - 0.608 um at 2.16 um
     - 0.608 um at 2.16 um
     - 0.86% / 1.26%
     - 0.68% / 1.61%

M6 alone at 2.16 um would meet the share by 0.05 points of VSS, inside the
model's own error; both layers went to 2.16 um (commit baab5c8). The
straps then take about 61% of M6 and M7, against 49% before; the top's
signals used 6.3% of M6 and 14.6% of M7 at global routing on this layout.

The layout
----------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at 475f51b, with
``build/`` a link to an empty folder, eight threads for the layouts. The
partition's layout came out identical to this machine's build of the same
commit, and the cluster's final DEF and netlist are identical byte for byte
to a second build of the same commit in the working checkout
(sha1 ``20e97e1f`` for the DEF).

Global routing ended with 335 gcell edges over the adjusted capacity by
339 tracks, all with free tracks, none short. The detailed route left one
violation:

.. code-block:: text

   Violations left: 1 Cut Spacing on V6.
     1 at ( 380.67 260.38 ) - ( 380.70 260.42 ): more nets than tracks
   [WARNING DRT-9910] 1 violations are left after 11 rounds; this layout does not close.

It lies in the band, under the denser straps. The ECO stage of commit
20684fa failed on it (it fails on any router violation left after its
edit). The stage now takes out the wires of the signal nets with a guide
or pin within 2 um of each violation and routes them again with every
other wire loaded (commit baab5c8); one round cleared it:

.. code-block:: text

   Before the ECO
     setup WNS -9.4 ps, hold WNS 5.1 ps
   Nets within 25% of the slew limit at SS: 36
   Setup WNS -9.4 ps is under the margin of 10.0 ps: setup repair
     setup WNS after sizing 10.6 ps
     cells added by setup repair: 0
   Placed and routed the edit: overflow 0.0 edges 0 violations 1 setup 11.05859375 hold 4.8419036865234375 tns 0.0
   Clean-up round 1: 1 violations, wires of 80 nets taken out
     violations after the round: 0
   After the ECO (36 slew buffers)
     setup WNS 10.4 ps, hold WNS 5.1 ps
     slew violations: 0
     capacitance violations: 0

The 36 slew buffers sit mostly on the record FIFOs' long wires in the north
strip (y = 523 to 534 um) and at the south row's merges; the stage of
cluster-route-05 needed 6.

.. list-table:: Flow's clock report on the final extracted wires, SS
   :header-rows: 1

   * - Figure
     - cluster-route-05
     - cluster-route-06
   * - ``clk_core`` insertion / skew
     - 552.2 / 36.3 ps
     - 550.0 / 33.9 ps
   * - ``clk_core`` partition pins
     - 239.8 to 252.0 ps
     - 239.5 to 253.5 ps
   * - ``clk_ring`` insertion / skew
     - 426.1 / 66.5 ps
     - 374.4 / 30.4 ps

The flow's report fails on the partition pins (253.5 ps at ``u_feed6``
against the top's 250 ps share), as on cluster-route-05 (252.0 ps).

First sign-off and the second ECO round
---------------------------------------

The cluster's first full sign-off of this layout (``runs/signoff-04.rst``)
was stopped after 35 minutes, once two checks had failed that the ECO stage
had passed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 276 s
           fail slew/func/SS: 6 pins over; worst rebuffer19413/A 0.3699 ns (at most 0.32), load_slew16597/A 0.3613 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 279 s
           fail setup/func/SS: -0.011067 ns (at least 0), u_feed0/rec_data[180] to g_feed[0].u_record_fifo.g_entry[1].record[180]$_DFF_P_/D; 4 of 19045 endpoints miss, by 0.02158 ns in all

The six pins are the far ends of 2-pin nets of 255 to 272 um from BUFx24
drivers in the south strip (y = 3 to 9 um), up over ``u_feed2`` (x = 349
to 361 um) on the top's layers, to the band (y = 262 um). The ECO stage's own
extraction and sign-off's SPEF agree on the first net's totals
(3,515 ohm and 52.3 fF against 3,523 ohm and 53.8 fF), but sign-off's file
holds the straight run as one 3,132 ohm resistor with 39 fF of coupling at
its far end, and the router's timer reads 369.9 ps of slew from that file
against 224.7 ps from its own distributed network. An extraction with
unbounded resistor length in the stage (``-max_res``) read 219.8 ps, so the
difference is in the sign-off file's lumping, which sign-off judges by.

The cluster's layout now has a second ECO round on sign-off's parasitics
(commit 1b79135; see the flow notes, ECO on the routed top). On this
layout, rebuilt in the same clone with ``make cluster-layout`` (9 min 43 s,
the first round unchanged):

.. code-block:: text

   Parasitics before the edit: sign-off's .../signoff-parasitics/parasitics/SS.spef and .../FF.spef
   Before the ECO
     setup WNS -11.1 ps, hold WNS 1.7 ps
     slew violations: 12
     capacitance violations: 0
   Nets within 5% of the slew limit at SS: 6
   Setup WNS -11.1 ps is under the margin of 10.0 ps: setup repair
     setup WNS after sizing 9.9 ps
     setup WNS after buffering 9.9 ps
     cells added by setup repair: 0
   Hold WNS 1.7 ps is under the margin of 5.0 ps: hold repair
     cells added by hold repair: 1
     hold WNS after repair (before routing) 5.3 ps
   Placed and routed the edit: overflow 0.0 edges 0 violations 0 setup 10.789794921875 hold 7.198089599609375 tns 0.0
   After the ECO (6 slew buffers)
     setup WNS 10.4 ps, hold WNS 7.1 ps
     slew violations: 0
     capacitance violations: 0

The six buffers were asked for midway and legalized into the channel
between ``u_feed2`` and ``u_feed3`` (x = 399.8 um, y = 133 to 137 um), about
40 um east of the straight line. A
sign-off run of the slack and electrical checks alone on the result
(4.5 min) passed both before the full run was started. The grid's feed
points, regenerated from the new final DEF, came out unchanged.

Sign-off and own checks
-----------------------

See ``runs/signoff-04.rst`` and ``runs/own-checks-04.rst``.
