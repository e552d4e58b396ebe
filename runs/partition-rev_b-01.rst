rev_b of the partition: the oldest-first arbiters as an ECO
===========================================================

``make eco-mdd_decoder TOOL_THREADS=4`` took partition-10's routed
database to ``rev_b`` in 139 s, final report and GDS included. The stage's
report::

    rev_a as routed: setup WNS at SS 20.71 ps, hold WNS at FF 7.95 ps (at SS 17.82 ps)
    Edit: 86 cells removed, 67 added, 11 spares rewired, 177 nets touched
    Detailed placement: 67 new cells placed, 0 other cells moved
    Routing of the edit: wires taken out 120
      clock leaf nets routed again, for the sinks they lost: clknet_leaf_183_clk_core clknet_leaf_185_clk_core
      router violations: 0
    rev_b after the edit: setup WNS at SS 19.98 ps, hold WNS at FF 7.95 ps (at SS 17.82 ps)
    Through the edit's cells: setup WNS at SS 19.98 ps, hold WNS at FF 77.53 ps

Two trials came before it, on the same database. In the first, the
wrapper was synthesized with the grants due at 650 ps after the clock
edge, and synthesis put the late block signal (780 ps) three gates before
the grant. ``u_xbar.match_slot[9]`` then missed setup by 16.72 ps. We
moved the grants' due time to 583 ps in ``eco_rev_b_patch.sdc``, and
synthesis made the block the last gate but one. Setup then came out at
+9.21 ps, with the worst path from ``u_order.head[0]`` through the
ordering unit, which the edit does not touch. The head register's
inverting output had gone from 7.40 to 15.65 fF, because it now also
drove the age order 50 um away, and its delay grew by 10 ps. A buffer of
its own beside each head and request-slot register brought setup back to
within 1 ps of ``rev_a``.

.. list-table::
   :header-rows: 1

   * - Try
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - ``rev_a`` as routed
     - 20.71
     - 7.95
   * - Grants due at 650 ps
     - -16.72
     - 7.95
   * - Grants due at 583 ps
     - 9.21
     - 7.95
   * - Buffers on the head and slot registers (this run)
     - 19.98
     - 7.95

Checks of the result, each run once on the files of this run:

* ``make eco-count-mdd_decoder``: 67 added, 86 removed, 0 resized, 0
  moved, 11 spares rewired, PASS against the limit of 250.
* ``make scan-shift-mdd_decoder_rev_b``: 10 of 10 chains shift, chains 1
  and 2 at 2,052 flops, the stage's chain report matched.
* ``make equivalence-mdd_decoder_rev_b``: the routed netlist is proved
  equal to ``rev_b``'s RTL, in 47 s of the checker's time. What the proof
  needed and leaves open is in the Tools document (Equivalence of rev_b).

Not run: the sign-off command on ``rev_b``, the partition's views at
``rev_b`` and the cluster with them, the shift-mode timing of the two
chains that lost flops (two hold buffers on their scan path went with the
removed flops), and the hold round of the stage, which had nothing to do
here (it was tried once on a copy of the script forced to pad the ends
under 9 ps, and placed and routed its 9 buffers without a violation).
