Partition's seventh layout: upper clock levels, arbiters kept whole
====================================================================

The own checks of signoff-04 failed on one item: the partition's own tree
reached 311.6 ps at SS against the 310 ps share that the Specification
gives it (Clock tree budget). A look at the latest sinks on that run's
netlist and parasitics showed nine levels of BUFx12 from the pin, with
stages of 23 to 57 ps, the longest where a level drives a long wire. The
latest sinks sit under one heavily loaded leaf (42 flops and a bank SRAM,
324.5 ps at the leaf's output) and under clock gates of the output stage.
With the same netlist and parasitics, different sizes were tried in
place:

.. list-table::
   :header-rows: 1

   * - Clock buffers
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
   * - BUFx12 at every level (as built)
     - 274.4
     - 311.6
     - 37.2
   * - BUFx16f above the leaves (115 buffers)
     - 249.6
     - 286.2
     - 36.6
   * - BUFx24 above the leaves
     - 279.3
     - 316.3
     - 37.0
   * - BUFx16f at the leaves only (264 buffers)
     - 267.2
     - 306.8
     - 39.6

Changes
-------

1. ``post_cts.tcl`` swaps the buffers above the leaves for BUFx16f right
   after the tree is built, ahead of the SRAM clock pins and the repair
   (commit b17e73c). The flow's clock report now takes the 310 ps share in
   place of the plan's 270 ps.
2. The bank arbiter is kept as a module of its own in synthesis and written
   flat with its instance path in front of each gate's name (commits
   a15b753 and 9b44799). Before, only its two registers kept a name, and
   the oldest-first change could not find its gates. The four arbiters
   hold 124 cells. Synthesis counts 70,741 cells in the partition against
   70,763 before (the sign-off command counts 70,732 against 70,754), and
   the spare cells now centre on all the arbiters' cells.

Each change was tried on a layout of its own in the development build,
eight threads, judged by the sign-off command's slack and electrical checks
(``--only slack,electrical``, about 8.5 min each) and the flat clock check
of the partition:

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-09
     - Change 1
     - Changes 1 and 2 (partition-10)
   * - Setup slack, functional mode, SS
     - +19.9 ps
     - +36.8 ps
     - +29.1 ps
   * - Hold slack, FF
     - +7.1 ps
     - +5.6 ps
     - +7.6 ps
   * - ``clk_core`` at SS, earliest to latest (skew)
     - 274.4 to 311.6 ps (37.2)
     - 249.1 to 287.0 ps (37.9)
     - 243.1 to 281.3 ps (38.2)
   * - ``clk_core`` at FF, latest (skew)
     - 209.4 ps
     - 197.1 ps (23.4)
     - 189.7 ps (22.5)

The placed netlist of the second layout is proved equal to the RTL by the
equivalence target (``EQUIVALENT``, 33 s). The partition's final DEF and
netlist of that build and of the fresh clone of signoff-05 are byte for
byte the same.

Sign-off
--------

``signoff run signoff/mdd_decoder.toml -j 6 --record`` ran in the fresh
clone of signoff-05 (commit 9b44799), beside the cluster's layout, in
97.6 min: SIGNOFF PASS, 28 checks.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 558 s
   PASS  lvs          7 of 7 items passed, 596 s
   PASS  electrical   13 of 13 items passed, 2070 s
   PASS  slack        42 of 42 items passed, 2087 s
   PASS  rtl          7 of 7 items passed, 2260 s
   PASS  routing      6 of 6 items passed, 2675 s
   PASS  clocks       22 of 22 items passed, 3427 s
   PASS  bench        17 of 17 items passed, 3516 s
   PASS  coverage     3 of 3 items passed, 4154 s
   PASS  drc          3 of 3 items passed, 5200 s
   PASS  gatesim      24 of 24 items passed, 5227 s
   PASS  power        5 of 5 items passed, 5435 s
   PASS  mutants      2 of 2 items passed, 5544 s
   PASS  ir           2 of 2 items passed, 5856 s
   SIGNOFF PASS mdd_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-09 (signoff-04)
     - partition-10 (signoff-05)
   * - Setup slack, functional mode, SS
     - +19.9 ps
     - +29.1 ps, ``u_prefix.read_packet[0]`` to the even ingress SRAM's read address
   * - Hold slack, FF
     - +7.1 ps
     - +7.6 ps
   * - Output setup / hold slack
     - +57.4 ps / +42.2 ps
     - +84.6 ps (``rec_data[167]``) / +38.5 ps at FF (``rec_data[92]``)
   * - Worst slew, SS
     - 240.4 ps
     - 243.8 ps (limit 320 ps)
   * - Static IR drop (VDD / VSS)
     - 0.22% / 0.23%
     - 0.23% / 0.21%, limit 1.0%
   * - Power of the workload, TT
     - 81.1 mW
     - 79.9 mW (9.2 mW of it in the clock network)
   * - Cells (sign-off's count after synthesis) / placed
     - 70,754 / 86,581
     - 70,732 / 85,321
   * - Wire length
     - 687,564 um
     - 665,103 um

Coverage is unchanged (lines 100%, branches 518 of 519, the reset
synchronizer's uncovered branch as before), and so are the mutants: 27 of
30 and 17 of 20 in control, with survivors 14, 19 and 29, and 93, 97 and 99
in control. Survivor 99 is the arbiter's pointer update (``|grant`` stuck at
1), which the oldest-first change removes. DRC ran on 65 of 325 windows
with 43,570 markers of 12 stock rules not judged.
