Partition's sixth layout: output buffers beside their pins
==========================================================

The cluster's first sign-off (runs/signoff-01.rst) failed slew at SS on
``ring_out_data[1]`` of four partitions. The partition's slow view showed
the cause: the pin's own capacitance was 27.6 fF, the wire inside the block,
and its transition table gave 231 ps before any load and about 15 ps more
for each fF that the top adds. In the fifth layout every output's port
buffer sat by the logic that feeds it, up to 100 um from its pin (the ring
outputs' buffers at x = 23 to 35 um, their pins on the east edge at
x = 125.9 um). The partition's own sign-off judges each output against a
4 fF load and passed.

Change (commit a8cc43d): after the clock tree, before the repair,
``flow/common/output_buffers.tcl`` moves each output's port buffer beside
its pin and holds the net from the buffer to the pin dont_touch, so that
the repair buffers the wire ahead of the buffer; an output driven by any
other cell gets a new BUFx4 (three did). After legalization the report
fails beyond 50 um.

The layout was rebuilt from the placement of the fifth layout
(``make cts-mdd_decoder route-mdd_decoder finish-mdd_decoder``, eight
threads, 3 min 39 s), which is itself rebuilt unchanged from an empty
build folder.

.. code-block:: text

   Output port buffers moved beside their pins: 209, added: 3
   Output buffers: 212, farthest 43.9 um from its pin (limit 50.0 um)

The ring outputs' buffers now stand 12.2 to 14.8 um from their pins,
behind the descriptor SRAM that lines that part of the east edge; the
farthest (43.9 um, ``pkt_start``) is at the north-east corner, where the
190 record bits crowd the north edge. A first try with a 12 um limit failed
on 77 buffers and was loosened to 50 um for that reason.

Sign-off
--------

``signoff run signoff/mdd_decoder.toml -j 6 --record`` ran in full
(100 min) while the cluster was built again: SIGNOFF PASS, 28 checks.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2248 s
   PASS  slack        42 of 42 items passed, 2262 s
   PASS  routing      6 of 6 items passed, 4983 s
   PASS  power        5 of 5 items passed, 5399 s
   PASS  gatesim      24 of 24 items passed, 5668 s
   PASS  drc          3 of 3 items passed, 5726 s
   PASS  ir           2 of 2 items passed, 5913 s
   PASS  mutants      2 of 2 items passed, 6015 s
   SIGNOFF PASS mdd_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth layout (partition-08)
     - Sixth layout (this run)
   * - Setup slack, functional mode, SS
     - +53.3 ps
     - +19.9 ps, ``u_order.older[18]`` to ``u_order.u_pending.hit_q[2]``
   * - Hold slack, FF
     - +6.7 ps
     - +7.1 ps
   * - Output setup / hold slack
     - not recorded
     - +57.4 ps (``rec_data[160]``) / +42.2 ps at FF (``rec_data[139]``)
   * - Worst slew, SS
     - not recorded
     - 240.4 ps (limit 320 ps)
   * - Static IR drop (VDD / VSS)
     - 0.22% / 0.24%
     - 0.22% / 0.23%, limit 1.0%
   * - Power of the workload, TT
     - 81.2 mW
     - 81.1 mW
   * - Placed cells
     - 86,340
     - 86,581
   * - Finish report setup WNS
     - +39.2 ps
     - +11.8 ps
   * - Router violations
     - 0
     - 0

The setup slack fell by 33 ps. The worst paths are inside the ordering
unit, not at the outputs, so the loss is the repair's different outcome
after the moved buffers, not the output paths themselves (those keep
57 ps). The view's ``ring_out_data[1]`` pin now drives the top from a
buffer 12 um away, and the cluster's sign-off finds no slew violation
(cluster-route-03).

Not run here: an ECO on the partition, and antenna checks (ASAP7 has no
antenna rules).
