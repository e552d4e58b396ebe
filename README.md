# Elbaite-MDD

Elbaite-MDD is a market-data decoder cluster for ASAP7 at 1.171875 GHz. The
cluster (`mdd_cluster`) holds eight copies of a hardened decoder partition
(`mdd_decoder`), one for each 25GbE multicast feed, and a thin top that stamps
every packet with its receive time and merges the decoded records onto two
256-bit credit links to the order-book block. Each partition parses
stop-bit-encoded messages eight bytes a cycle, decodes them speculatively in
three template engines against a four-bank dictionary, replays a message that
read a key an older one wrote later, and retires 190-bit records in order.

![Cluster after routing: eight partitions, the top's M6 and M7 wiring](doc/images/mdd_cluster_routed.png)

Both levels of `rev_a` are signed off by the project's sign-off command:
`make signoff` ran from a fresh clone at 9b44799 to its end in one go
(`runs/signoff-05.rst`), both levels SIGNOFF PASS. The closure work since
then (run cluster-route-08) gives the cluster one clock arrival at its ports:
the partitions' clock pins now come within the top's 250 ps share on the
sign-off's parasitics, the top's flops are balanced to the partitions' mean
sink arrival, flat skew fell from 80.7 to 47.4 ps, and the flat timing check
judges the port paths. In `make signoff` from a fresh clone at 78fa89c
(`runs/signoff-06.rst`) the partition ended SIGNOFF PASS; the cluster's
full sign-off could not finish within the session, and the cluster passed
28 checks without the design rule check, which is still to run on this
layout. The late change
`rev_b` is laid out as an ECO on the routed partition and proved equal to
its RTL, but not signed off.
See Status.

## Targets and results

Figures come from `make signoff SIGNOFF_FLAGS=--record` in a fresh clone at
9b44799 (`runs/signoff-05.rst`; partition-10, own checks in
`runs/own-checks-05.rst`), except where the run column names
cluster-route-08 (`runs/cluster-route-08.rst`, the working tree of 78fa89c,
judged by the sign-off's parasitics and slack checks and the own flat
checks); bench figures come from the bench at 2e3dd0d.

| Target (specification) | Measured | Run |
|---|---|---|
| `clk_core` 1.171875 GHz at SS, setup uncertainty 25 ps, 5% OCV | partition: setup slack +29.1 ps at SS; cluster: +47.2 ps; flat register-to-register +27.3 ps, port paths +26.2 ps | sign-off, own checks; cluster-route-08 |
| Hold at FF (and SS), uncertainty 8 ps | partition: +7.6 ps; cluster: +8.3 ps; flat register-to-register +7.6 ps, port paths +5.0 ps at FF and +0.2 ps at SS against the cluster's insertion figure | sign-off, own checks; cluster-route-08 |
| Insertion delay at most 595 ps, skew at most 100 ps, flat to every flop and SRAM | `clk_core` 499.7 ps and 47.4 ps at SS, 355.2 ps and 48.5 ps at FF; top part 218.6 to 226.3 ps at the partitions' pins (share 250 ps, judged); inside the partitions up to 275.4 ps (share 310 ps, judged); insertion figure for neighbours 472.6 ps at SS, 380.0 ps at TT, 331.4 ps at FF | own checks, cluster-route-08 |
| One field per engine per cycle: engine-cycles per message at most 24 | 8.00 x 3 = 24.0 | bench `workload` |
| The same with write-heavy templates (24 copy fields, 8, 16 or 24 of them present) | 8.00, 10.77 and 18.00 cycles a message with the written fields moving from message to message; 10.00 at 16 when every message writes the same 16, first, spread or last; about 8 up to 14 writes, not met from 15 on | bench `write_rate` and `write_heavy_rate` on the RTL with the commit rule of Specification, Retire, commit and drain; one-off runs (Verification) |
| Engines 3 to 6 | 3 | `mdd_pkg` |
| Partition cells: planned 26,000, limit 52,000 | 70,732 synthesized (the size check allows 78,000) | sign-off |
| Cluster top cells: planned 14,000, limit 28,000 | 16,661 synthesized, 33,719 placed with buffers | sign-off |
| Partition 1:2 | 125.9 x 249.6 um, 59.4% of the core in cells and macros | sign-off, own checks |
| Channels between partitions at most 12 um | 9.98 um (columns), 11.76 um (rows); die 535.7 x 559.4 um | cluster-route-07 |
| Partition layers M1 to M5, cluster to M7 | routed within them at both levels, no router violation left (the cluster's ECO stage routed one V6 violation of its main route again) | sign-off |
| SLVT at most 32% of cells | partition 2.8%, cluster top 15.6% | own checks |
| Static IR drop at most 1.0% in the partition, 1.5% at the top | partition 0.23%; cluster 0.90% (VDD) and 1.23% (VSS) | sign-off |
| Static IR drop at most 2.5% per rail, both levels | 0.68% (VDD) and 1.61% (VSS), every cell of both levels at its place | own check (flat) |
| Slew and capacitance limits | both levels pass at every corner (the cluster after its two ECO rounds) | sign-off |
| DRC and LVS | pass at both levels (the cluster's DRC on 605 of its 3,024 windows, as the command draws them; 2,402,505 markers of the 16 rules that stock blocks break too are not judged) | sign-off |
| Scan: every chain shifts | 10 of 10 partition chains, 13 of 13 cluster chains | own checks |
| Bench, coverage, mutants | 12 runs pass, and the replay contention run with its crossbar monitor (rev_a: 216 cycles lost to a younger message); lines 100%, branches 518 of 519 (partition) and 558 of 559 (cluster); mutants 27 of 30 and 17 of 20 (control) at both levels | sign-off, CI |

## Status

The plan is in the Specification (with its floorplan, clocking, power and
port budgets), the ports and registers in the Interface, the review of the
plan in the Design review, the bench in Verification, the Murphi models in
Models and the notes for chip integration, with the RTL freeze, in
Integration (all in `doc/`).

Closed: the RTL of both levels at three engines, frozen at 9a106e7 (see
Integration, RTL freeze); the self-checking cluster bench (twelve runs,
about 30 s) against the in-order reference model, with coverage and
mutants in CI; the three Murphi models (speculation, ordering pipeline as built,
link merge); the partition from RTL to GDS with scan,
clock tree, power grid, routing, output buffers beside its pins, hand-off
views (abstract LEF, GDS, and Liberty and SPEF for each corner, each corner
written in a session of its own from an SDC without the driving cells) and
its full sign-off (SIGNOFF PASS); the cluster from RTL to GDS on the
partition's views, with the partitions' clock pins on a trunk of their own
whose buffers are fixed on their rows, a grid of 0.608 um M6 and M7 straps
on a 2.16 um pitch fed at the specification's bumps, and an ECO stage on
the routed database in two rounds (the first on its own extraction, the
second on the sign-off command's parasitics of the finished layout) that
buffers slew (clock nets too), repairs setup, pads hold, routes the nets
around a router violation again and fails on any miss left; its full sign-off (SIGNOFF PASS, 28 checks, 126 minutes), with static IR drop at the top at 0.90% (VDD) and 1.23% (VSS);
the own checks (scan shift, flat timing, flat clock, flat IR drop of both
levels, utilization, Vt mix) and the reset check on the sign-off runs'
files, all passing. The partition's clock buffers above the leaves are
BUFx16f, which brought its own tree to 281.3 ps at SS within its 310 ps
share. `make signoff SIGNOFF_FLAGS=--record` ran from a fresh clone at
9b44799 to its end in one go, without a hand-made step
(`runs/signoff-05.rst`). A second build of the same content on another
machine gave the same ECO result, the same slack at both levels and the
same own-check figures (the flat IR drop was not repeated). `.ci/run` passed from a
fresh clone at 9b44799 with an empty HOME (30 minutes), and again at
3bdcb5e on another machine (15 minutes).

Closed since signoff-05 (cluster-route-08): the trunk to the partitions'
clock pins got three times the spacing on M6 and M7 and the north pins hang
on their feed directly, so the pins reach 218.6 to 226.3 ps at SS on the
sign-off's parasitics (were 238.4 to 271.4 ps); the layout's ECO stage pads
early pins and balances the top's flops to the partitions' mean sink
arrival on each round's parasitics; the cluster's insertion figure for
neighbours is stated per corner in Integration; the cluster's port budgets
carry hold allowances for the difference between corners; the flat checks
judge the port paths, both clock shares and the 595 ps and 100 ps limits,
each with a failing case; flat skew is 47.4 ps at SS (was 80.7 ps). The
ordering unit as built was reviewed from the statement of work and the
Specification and Interface alone (Design review, rows 19 to 23) and its
Murphi model brought in line (Models). The rev_b RTL is a patch in `eco/`
with a shared age order (60 cells, no register, against rev_a's 68 arbiter
cells with 8 registers), its bench check and flush-cycle run, and its
review (Design review).

Open, with the reason:

- `make signoff` from a fresh clone at 78fa89c (`runs/signoff-06.rst`)
  signed off the partition (SIGNOFF PASS, 28 checks, the die-area goal
  in: 31,407 um2) and built the cluster, but the cluster's full sign-off
  could not finish within the working session and was stopped; the
  cluster was then judged in the same clone by every check but the design
  rule check, which takes most of its two hours: 28 checks pass, the
  die-area goal among them (299,560 um2), IR drop 1.23%, setup +47.2 ps,
  hold +8.3 ps. The cluster's DRC on cluster-route-08 is not judged, so the
  cluster at rev_a is not signed off on this layout.
- The flat port hold at SS is +0.2 ps, the thinnest margin of the layout.
- CI time: `make test` grew this session by the ordering-unit, replay,
  flush-grant and rev_b bench runs and their failing cases; it has not
  been timed since, so its time against the 20-minute aim is not known.
- Size: the partition is 2.7 times the planned 26,000 cells and holds nine
  SRAMs at three engines, so the cluster has 72 macros against the 80 of
  the statement of work, which counted four engines. The locked cells limit
  (52,000) is below the netlist, which the size check still allows.
- Write-heavy templates miss the rate goal (Design review, row 19): a
  message that writes more than 14 keys waits for its commit, which comes
  once the message before it has made its last dictionary access. With
  one-byte values and the same `W` of 24 fields written in every message,
  a partition retires a message every `W - 6` cycles from 15 written fields
  on, wherever they lie (10.00 at 16, 18.00 at 24), and the `write_rate`
  run gives 10.77 at 16, against 8 and the ingress bound (8.25 and 11.25).
  Up to 14 written fields the rate is about 8 (8.00 to 8.06). Whether the
  goal is narrowed is not decided.
- A run of one template of 24 delta fields takes 24.83 cycles a message
  (22.67 in `rev_b`), not the banks' 12 (Specification, Rates): each
  message reads the keys that the one before it writes, mostly before the
  writes, and is replayed about once. The bench's `delta_rate` run, which
  holds it to 12, therefore fails in both steppings and is kept as a
  listed miss outside CI and the sign-off's bench
  (`make -f tools/poppy.mk rate-runs RATE_TESTS=delta_rate`).
- The commit rule of the ordering unit changed after the RTL freeze
  (Integration, RTL freeze). The signed-off layouts, the `rev_b` ECO and
  their records are of the RTL before it; the partition has not been laid
  out again, and the sign-off's coverage and mutant checks have not been
  run on it.
- The late change (`rev_b`, oldest-message-first bank arbiters) is laid
  out as an ECO on the routed `rev_a` partition (`make eco-mdd_decoder`,
  run partition-rev_b-01): 86 cells removed, 67 added, none moved or
  resized, 11 spare gates rewired (67 against the limit of 250), no router
  violation, setup +19.98 ps at SS and hold +7.95 ps at FF on the stage's
  own extraction. Its routed netlist is proved equal to `rev_b`'s RTL
  (Tools, Equivalence of rev_b) and its ten chains shift, chains 1 and 2
  four flops shorter. rev_b's RTL passes the bench, coverage and mutant
  checks of the sign-off (`make function-rev_b`: 12 runs, 27 of 30 and 17 of
  20 mutants, no replayed read lost to a younger message). Not done:
  rev_b's sign-off configurations have no `[frozen]` table or layout files
  yet, so neither level of `rev_b` has been through the sign-off command;
  rev_b's partition views, the cluster at `rev_b`, their hand-off views and
  the ECO as a stage of `make signoff` are not built. The statement of
  work's five age flops are not used: the age order is computed from the
  tags and the head tag, which is already a register (Specification,
  rev_b).
- Listed misses: a one-off conflicts-run mismatch on an early build that
  never repeated (Verification); three mutants of the partition's draw
  survive (two unreachable from any input, one argued unreachable, not
  proved), and three in each level's draw of this run's sign-off (see
  `runs/signoff-05.rst` and `runs/partition-10.rst`).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mdd_pkg.sv` holds the parameters |
| `tb/` | Cluster testbench, reference model, macro simulation models, scan shift bench |
| `model/` | Murphi models of the speculation protocol, the ordering pipeline and the link merge (`make model`) |
| `doc/` | Specification, interface, design review, verification, models, integration; layout pictures |
| `constraints/` | SDC of both levels, by mode (`func`, `shift`) |
| `flow/` | Floorplan, pins, power grid, scan, placement, clock tree, routing and view scripts of both levels |
| `tools/` | Everything that names the synthesis, placement and routing, simulation and equivalence tools: command lines, synthesis script, versions, log excerpts |
| `signoff/` | Sign-off configurations; the limits files are the specification's and are locked |
| `runs/` | Run table, sign-off excerpts and the records of runs that decided something |
| `scripts/` | The project's own checks: placement and scan targets, scan shift, flat timing, flat clock, reset spread, flat IR drop, utilization, Vt mix |
| `tests/` | Test inputs: `cases/` written here, `fixtures/` taken from elsewhere |

## Building and testing

Tools needed: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, placement and routing, simulation
and equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator, Yosys, KLayout, ImageMagick (pictures only)
and rumur (Debian's `rumur` package).

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: `.ci/run` calls it |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off of each level, then the own checks (about four hours on 15 cores) |
| `make layouts` | Both levels to GDS, with the partition's views for the cluster |
| `make own-checks` | Scan shift, reset check, flat timing, flat clock, reset spread, flat IR drop, utilization and Vt mix on the signed-off layouts |
| `make model` | The three Murphi models (outside CI, about ten minutes on two threads) |
| `make model-broken` | Wrong copies of the pipeline and merge models, each of which must fail (outside CI) |
| `make -f Makefile.flow finish-mdd_decoder` | Partition to GDS (about eight minutes on eight threads) |
| `make eco-mdd_decoder` | The `rev_b` ECO on the routed `rev_a` partition, to GDS (about two minutes on four threads) |
| `make eco-count-mdd_decoder` | Cells added, removed, resized and moved by that ECO, against the limit of 250 |
| `make equivalence-mdd_decoder_rev_b scan-shift-mdd_decoder_rev_b` | Proof of the ECO's routed netlist against `rev_b`'s RTL, and the scan shift check of its chains |
| `make -f Makefile.flow eco-mdd_cluster` | The ECO stage's first round on the routed cluster (under a minute) |
| `make -f Makefile.flow signoff-parasitics-mdd_cluster eco-signoff-mdd_cluster finish-mdd_cluster` | Its second round, on the sign-off command's parasitics of the finished cluster (about ten minutes; part of `make layouts`) |

`build/` is a link to a folder outside the checkout on the build machine and
starts empty in CI.
