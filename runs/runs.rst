Runs
====

Every run that decided something, newest last. Slack is at SS in functional
mode with the 5% derates and the specification's uncertainty; before the
clock tree the clocks are ideal and the wires are placement estimates.
Overflow counts routing tracks over the real capacity at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level, engines
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Area
   * - partition-02
     - (work tree before c9b1059's units landed)
     - decoder, 4
     - placement
     - 147,333
     - -54.9
     - -3,565
     - not read
     - 5,698 tracks over in the bank channel
     - die 161.9 x 321.6 um
   * - partition-03
     - (work tree, units changing)
     - decoder, 4
     - placement
     - 112,570
     - -4.4
     - -5.3
     - not read
     - not recorded
     - die 147.5 x 292.7 um
   * - partition-04
     - ce2454b
     - decoder, 3
     - placement, global route
     - 70,763
     - +50.5
     - 0
     - +8.5
     - 0 (324 tracks over the adjusted capacity, 72 of them in the bank rows)
     - die 125.9 x 249.6 um, 56% used
   * - partition-05
     - (this commit's flow scripts on partition-04's placement)
     - decoder, 3
     - clock tree, global route
     - 70,763 + 953 gate copies + 6,113 hold buffers
     - +11.0 (SS), +137.4 (FF)
     - 0
     - +25.1 (SS), +9.4 (FF)
     - 0 (114 tracks over the adjusted capacity)
     - insertion 321 ps at SS (budget 270), skew 45.5 ps
   * - partition-07
     - (this commit's flow scripts on partition-05's tree)
     - decoder, 3
     - detailed route
     - as partition-05
     - not read
     - not read
     - not read
     - 0
     - 2 DRC violations at the odd ingress macro's first pin
   * - cluster-05
     - f844eb3 (partition views of partition-03)
     - cluster
     - placement, global route
     - 31,599 placed
     - -888.3
     - -142,774
     - not read
     - 3 gcell edges over the real capacity
     - die 621.9 x 629.6 um
   * - cluster-06 (cluster-place-01, run 8)
     - bc781e3 (partition views of partition-04)
     - cluster
     - placement, global route
     - 16,710 synthesized, 26,683 placed
     - -15.7 (global-route wires), -107.4 (placement estimate)
     - -31.4 (global-route wires)
     - not read
     - 41 report entries, worst 2 tracks over
     - die 535.7 x 559.2 um
   * - partition-08, fifth layout
     - 7b02fdf
     - decoder, 3
     - GDS, full sign-off (SIGNOFF PASS)
     - 70,754 synthesized, 86,340 placed
     - +53.3 at sign-off
     - 0
     - +6.7 at FF, sign-off
     - 0 router violations
     - die 125.9 x 249.6 um, 59.9% used
   * - cluster-route-01 (run 14)
     - 412097d
     - cluster
     - detailed route, GDS, sign-off of slack and electrical
     - see the record
     - +53.7 at sign-off
     - 0
     - +4.2 at sign-off
     - 0 over the real capacity at global route, 0 router violations
     - die 535.7 x 559.2 um
   * - cluster-route-02
     - 7b02fdf
     - cluster
     - GDS, sign-off in parts (signoff-01)
     - 16,658 synthesized
     - slack passes at sign-off; +27.5 at the finish report
     - 0
     - slack passes at sign-off
     - 0 over the real capacity, 0 router violations
     - die 535.7 x 559.2 um, 87.0% used with the partitions as macros
   * - partition-09, sixth layout
     - a8cc43d
     - decoder, 3
     - GDS, full sign-off (SIGNOFF PASS)
     - 70,754 synthesized, 86,581 placed
     - +19.9 at sign-off
     - 0
     - +7.1 at FF, sign-off
     - 0 router violations
     - die 125.9 x 249.6 um; output buffers beside their pins
   * - cluster-route-03
     - 398e8ee
     - cluster
     - GDS after the ECO stage; full sign-off stopped in DRC (signoff-02): ir fails, 26 checks pass
     - 16,658 synthesized, 32,999 placed
     - +38.7 at the finish report; +48.3 at sign-off
     - 0
     - +6.0 in the ECO stage; +3.2 at sign-off
     - 0 router violations (route and ECO)
     - flat clock 665.4 ps / 100.2 ps at SS: misses 595 / 100
   * - cluster-route-04
     - 3a5ae1f
     - cluster
     - GDS after the ECO stage, full sign-off (signoff-02): SIGNOFF OPEN, ir pending
     - 16,661 synthesized, 34,713 placed
     - +14.4 at the finish report; +7.9 at sign-off
     - 0
     - +7.8 in the ECO stage; +6.2 at sign-off
     - 0 router violations (route and ECO)
     - partitions' own clock trunk; flow's clock report 527.6 ps / 38.1 ps at SS
   * - cluster-route-05, trial of the grid on the 32 um band
     - (work tree before e397783)
     - cluster
     - routed; ECO stage failed on setup (kept in ``build/cluster-grid``)
     - 16,661 synthesized
     - -67.9 routed; -40.6 with fixed trunk buffers; -13.0 after the ECO stage's setup repair
     - -599.8 before the setup repair
     - +6.7 in the ECO stage
     - 0 router violations
     - M6 and M7 0.608 um at 2.7 um; sign-off model of the grid 1.22% / 1.13% on the floorplan
   * - cluster-route-05
     - 20684fa
     - cluster
     - GDS after the ECO stage, full sign-off (signoff-03): SIGNOFF OPEN, ir pending
     - 16,661 synthesized, 32,335 placed
     - +25.2 routed, +26.5 after the ECO stage; +10.9 at sign-off
     - 0
     - +7.3 in the ECO stage; +6.3 at sign-off
     - 0 router violations (route and ECO)
     - die 535.68 x 559.44 um, 36 um band; IR 1.53% / 1.55% (top), flat 0.82% / 2.08%
   * - cluster-route-06, first ECO round only
     - 475f51b (fresh clone)
     - cluster
     - GDS; full sign-off stopped after 35 min on 6 slew pins (369.9 ps) and setup -11.1 ps at SS
     - 16,661 synthesized
     - -9.4 routed, +10.4 after the ECO stage; -11.1 at sign-off
     - 0
     - +5.1 in the ECO stage
     - 1 V6 violation after the main route, routed again in the ECO stage
     - M6 and M7 0.608 um at 2.16 um
   * - cluster-route-06
     - 1b79135 (same clone)
     - cluster
     - GDS after two ECO rounds, full sign-off (signoff-04): SIGNOFF PASS, 28 checks
     - 16,661 synthesized
     - +9.9 on sign-off's parasitics after the second round; +9.9 at sign-off
     - 0
     - +7.1 in the ECO stage; +5.3 at sign-off
     - 0 router violations left
     - IR 0.91% / 1.26% (top); 658.1 mW
   * - partition-10, seventh layout
     - 9b44799 (fresh clone, signoff-05)
     - decoder, 3
     - GDS, full sign-off (SIGNOFF PASS)
     - 70,732 synthesized, 85,321 placed
     - +29.1 at sign-off
     - 0
     - +7.6 at FF, sign-off
     - 0 router violations
     - clock buffers above the leaves as BUFx16f, ``clk_core`` 281.3 ps at SS; arbiters kept whole
   * - cluster-route-07
     - 9b44799 (same clone)
     - cluster
     - GDS after two ECO rounds, full sign-off (signoff-05): SIGNOFF PASS, 28 checks
     - 16,669 synthesized
     - +14.8 in the ECO stage; +24.3 at sign-off
     - 0
     - +5.9 in the ECO stage; +6.1 at sign-off
     - 1 V6 violation after the main route, routed again in the ECO stage; 0 left
     - IR 0.90% / 1.23% (top); 649.0 mW
   * - cluster-route-08
     - 78fa89c (clone of signoff-06)
     - cluster
     - GDS after two ECO rounds with pin and flop balance; sign-off without ``drc`` (signoff-06): 28 checks pass
     - 16,661 synthesized, 33,988 placed
     - +34.5 in the ECO stage; +47.2 at sign-off
     - 0
     - +8.2 in the ECO stage; +8.3 at sign-off
     - 0
     - pins 218.6 to 226.3 ps at SS, flat skew 47.4 ps; IR 1.23% (top); 648.8 mW
   * - partition-rev_b-01, ECO on partition-10's layout
     - caa442e
     - decoder, 3, ``rev_b``
     - GDS, stage checks only (no sign-off)
     - 86 removed, 67 added, 0 moved
     - +19.98 (stage), +19.31 (stock final report)
     - 0
     - +7.95 at FF (stage)
     - 0 router violations
     - oldest-first arbiters; routed netlist proved equal to ``rev_b``'s RTL
   * - partition-11
     - 9268838 (clone of signoff-07)
     - decoder, 3
     - GDS; sign-off (signoff-07, first run): 27 checks pass, gatesim failed on an assertion's power-up state, mended in 785a51b; second run SIGNOFF PASS; SIGNOFF PASS with ``--release`` in signoff-09
     - 71,689 synthesized, 85,433 placed
     - +38.59 (flow); +43.7 at sign-off
     - 0
     - +6.3 at FF at sign-off
     - 0
     - outline frozen at the RTL freeze, 59.6% utilization; IR 0.21%; 79.7 mW
   * - partition-rev_b-02, ECO on partition-11's layout
     - 9268838
     - decoder, 3, ``rev_b``
     - GDS; SIGNOFF PASS in signoff-08, and with ``--release`` in signoff-09
     - 76 removed, 43 added, 0 moved
     - +32.96 (stage)
     - 0
     - +7.41 at FF (stage)
     - 0 router violations
     - patch budgets 160 ps at the register inputs
   * - cluster-route-09
     - 9268838 (clone of signoff-07)
     - cluster
     - GDS after three ECO rounds; SIGNOFF PASS at ``rev_a`` in signoff-08 (signoff-07 failed levels on the run order), SIGNOFF PASS at ``rev_b`` in signoff-08; with ``--release`` in signoff-09: SIGNOFF PASS at both steppings
     - 33,612 placed
     - +23.6 in the ECO stage
     - 0
     - +6.8 in the ECO stage
     - 0
     - third round on the stage's own extraction judges the round on the sign-off's parasitics


Bench figures of the workload run (cluster bench, all feeds at line rate):

.. list-table::
   :header-rows: 1

   * - RTL
     - Engines
     - Cycles a message
     - Engine-cycles a message (goal 24)
   * - first complete RTL, strict merge
     - 4
     - 18.25
     - 73.0
   * - the same, merge of ready records
     - 4
     - 12.00
     - 48.0
   * - two drains a cycle, early commit
     - 4
     - 6.03
     - 24.1
   * - smaller engine and ordering unit (94cb2a6)
     - 3
     - 8.00
     - 24.0
