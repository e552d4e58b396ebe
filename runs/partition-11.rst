Partition with the mends of the ring, resets, buffer and commit rule
====================================================================

The partition's RTL changed in four places after cluster-route-08: the ring
node takes frames back to back, the ingress write side takes its one-time
reset events from registered copies of the reset, buffer words are freed as
records retire, and the commit passes to the next message once the
committing one has no dictionary access left. ``make layouts
TOOL_THREADS=8`` was run in a fresh clone (the tree of 9268838, with
``build/`` an empty folder).

The first build sized the core from the synthesized area at 50% as before.
The netlist had grown by 0.5% (15,210.7 to 15,293.5 um2 of cells), so the
die came out at 126.19 x 250.22 um, 31,575 um2, over the die-area goal of
31,500 um2, and the cluster's die, which follows the partition's abstract,
would have grown past its own goal. The floorplan now gives the die and
core as they were derived at the RTL freeze (125.855 x 249.55 um, core from
1.08 to 124.74 um by 1.08 to 248.40 um), and the new netlist fills that
core a little more.

.. code-block:: text

   71698 cells, 16917 of them registers, area 15293.5
   PASS  utilization: 56.2% of 30601 um2, allowed 45% to 70%
   PASS  scan_chains: 10 chains, 10 of 118 to 2058 flops, 16909 scan flops, buffered enable
   finish report_worst_slack: worst slack max 38.59

rev_b's ECO on this database first missed setup by 35.95 ps at SS, on
``u_order.head[1]`` through its tap buffer, the age order and an arbiter to
``u_xbar.match_slot[6]``. The head register reaches its tap's output 137 ps
after its clock, and the bank registers that the grants feed are clocked
48 ps before it, while the patch was synthesized to partition-10's 70 ps
input budget. With 160 ps in ``eco_rev_b_patch.sdc`` synthesis gave a
faster patch:

.. code-block:: text

   rev_a as routed: setup WNS at SS 32.96 ps, hold WNS at FF 7.41 ps (at SS 19.90 ps)
   Edit: 76 cells removed, 43 added, 18 spares rewired, 176 nets touched
   Detailed placement: 43 new cells placed, 0 other cells moved
   rev_b after the edit: setup WNS at SS 32.96 ps, hold WNS at FF 7.41 ps (at SS 19.90 ps)
   Through the edit's cells: setup WNS at SS 41.72 ps, hold WNS at FF 75.48 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-10
     - partition-11
   * - Synthesized cells, registers
     - 70,732, 16,898
     - 71,698, 16,917
   * - Die
     - 125.855 x 249.55 um
     - the same
   * - Flow's setup slack at SS
     - +20.71 ps
     - +38.59 ps
   * - rev_b ECO: removed, added, spares rewired
     - 86, 67, 11
     - 76, 43, 18
   * - rev_b setup at SS, hold at FF (stage)
     - +19.98 ps, +7.95 ps
     - +32.96 ps, +7.41 ps
   * - Scan chains (rev_a): 0 to 6, 7, 8, 9
     - 2,056, 2,050, 330, 118
     - 2,058, 2,053, 332, 118

The sign-off of both steppings is in signoff-07.
