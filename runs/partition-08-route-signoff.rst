Partition routed to GDS, and its first full sign-off
====================================================

The partition was taken from synthesis to GDS five times in this run, each
time from a clean placement with the committed scripts (``make -f
Makefile.flow place-mdd_decoder route-mdd_decoder finish-mdd_decoder``, six
to eight threads, about eight minutes), and signed off in full after the
first and the fifth.

Routing
-------

The two violations of partition-07 came from the router dropping a via from
M5 onto the odd ingress macro's ``rdata_out[0]``. The pin is a 24 nm M4 stub
in line with the macro's own VSS bar, and the via's M4 enclosure reached the
bar. An M5 obstruction over each macro's pin edge (``macro_pin_access.tcl``,
before global routing) makes the router enter every pin on M4 from outside,
and detailed routing now ends with no violation. The ``clk_core`` pin moved
to the track nearest the centre of the south edge, where the clock budget
puts it, and the tree's latency at the tree step fell from about 321 ps to
253-278 ps.

First sign-off
--------------

The first layout (commit 72011d0) passed 23 checks, among them slack in
every mode and corner, routing, DRC, LVS, power and IR drop. It failed six:

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Cause and fix
   * - crossings
     - 2,303 crossings with no entry
     - The synchronizers, reset synchronizers and qualified data words were
       not listed. They are now, each with its reason.
   * - equiv, rtl
     - scan outputs and 16,890 registers differ
     - Scan is inserted after synthesis. Listed under ``[[inserted]]`` with
       ``scan_en`` held at 0.
   * - electrical
     - slew on 1,483 clock gate SE pins, 1.5 ns against 0.32 ns; no buffer
       on ``rst_core_n``
     - The clock gate copies hung on their original's scan enable leaf,
       and the band-built tree had 0.6 ns slews of its own. The tree is
       now built by compact groups and rebuilt after the gate split.
       Repair had left ``rst_core_n`` driving logic, and a buffer goes back
       beside each such input pin after repair.
   * - mutants
     - 23 of 30 caught (26 needed); control 16 of 20 (passes)
     - The partition's own draw differs from the cluster's. Open: the bench
       needs directed cases for the seven survivors.
   * - record
     - no row in ``runs/signoff.csv``
     - Later runs are recorded.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1031 s
   FAIL  electrical   6 of 13 items passed, 1021 s
           fail slew/func/SS: 1483 pins over; worst u_order.u_pending.g_engine[2].g_entry[12].u_gate.u_icg_split14/SE 1.503 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 4062 s
   FAIL  mutants      1 of 2 items passed, 4377 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  power        5 of 5 items passed, 4440 s
   SIGNOFF FAIL mdd_decoder (not signed off): 23 passed; failed: mutants, equiv, rtl, crossings, electrical, record

A second layout with the port buffers and a partial sign-off run (stopped
after 21 minutes for the third layout) passed crossings, LVS, equiv,
electrical, slack and corners. The third layout keeps the ``clk_core`` pin
inside the die: centred on a point 18 nm above the edge, its 38 nm shape
reached 1 nm below it, and the abstract's obstructions followed the pin and
closed every pin to the top's router.

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Router violations
     - Setup WNS at the finish report
     - First full sign-off
   * - first
     - 72011d0
     - 0
     - +15.2 ps
     - FAIL (above); setup +24.5 ps, hold +7.4 ps at FF, IR drop 0.24%,
       79.6 mW
   * - second
     - aeda7d8
     - 0
     - +20.3 ps
     - stopped after slack, electrical and equiv passed
   * - third
     - b5019e5
     - 0
     - +32.8 ps
     - stopped after electrical failed port_buffers on ``rst_core_n``
       again: the repair after global routing had moved logic back onto
       the port net, which is now held dont_touch
   * - fourth
     - cd5912e
     - 0
     - +43.1 ps
     - stopped after electrical failed slew at the scan enable tree's top
       level (0.57 ns): the port drove four buffers across the partition;
       the tree now ends in one buffer
   * - fifth
     - 7b02fdf
     - 0
     - +39.2 ps
     - SIGNOFF PASS: setup +53.3 ps, hold +6.7 ps, IR drop 0.24%, 81.2 mW
       (runs/signoff-01.rst)

Not run here: an ECO, and antenna checks (ASAP7 has no antenna rules).
