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

Both levels are signed off by the project's sign-off command, and
`make signoff` ran from a fresh clone at 9b44799 to its end in one go
(245 minutes, exit status 0): the partition `mdd_decoder` (revision
`rev_a`), routed to GDS with hand-off views, ends SIGNOFF PASS (28 checks,
run partition-10), and the cluster, routed to GDS on M1 to M7 with its eight
partitions, ends SIGNOFF PASS (28 checks, run cluster-route-07);
`signoff/pending` is empty. The project's own checks of that run all pass.
The late change (`rev_b`) is not started. See Status.

## Targets and results

All figures come from `make signoff SIGNOFF_FLAGS=--record` in a fresh
clone at 9b44799 (`runs/signoff-05.rst`): the partition's layout and sign-off
from run partition-10 (`runs/partition-10.rst`), the cluster's from
cluster-route-07 (`runs/cluster-route-07.rst`) and its sign-off in the same
run, own-check figures from `runs/own-checks-05.rst`, the bench figures from
the bench at d5d161a.

| Target (specification) | Measured | Run |
|---|---|---|
| `clk_core` 1.171875 GHz at SS, setup uncertainty 25 ps, 5% OCV | partition: setup slack +29.1 ps at SS; cluster: +24.3 ps; flat register-to-register +23.6 ps | sign-off, own checks |
| Hold at FF, uncertainty 8 ps | partition: +7.6 ps; cluster: +6.1 ps; flat register-to-register +6.2 ps | sign-off, own checks |
| Insertion delay at most 595 ps, skew at most 100 ps, flat to every flop and SRAM | `clk_core` 539.8 ps and 80.7 ps at SS, 387.7 ps and 66.1 ps at FF; partition alone 281.3 ps at SS (share 310 ps); top part 238.4 to 271.4 ps at the partitions' pins, over its 250 ps share (reported, not judged) | own checks |
| One field per engine per cycle: engine-cycles per message at most 24 | 8.00 x 3 = 24.0 | bench `workload` |
| The same with write-heavy templates (24 copy fields, 8, 16 or 24 of them present) | 8.00, 12.23 and 18.00 cycles a message: met at 8 writes, not met from 14 writes on | bench `write_rate` |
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

Open, with the reason:

- Clock shares: the top's part of `clk_core` reaches the partitions' pins
  at 238.4 to 271.4 ps at SS in the flat check on the sign-off's
  parasitics, against its 250 ps share (reported, not judged); the
  layout flow's own extraction puts the same pins at 235.2 to 250.0 ps.
  The north row's pins are late because the sign-off's parasitics give the
  long M6 and M7 trunk wires to the north row 34 to 44 ps of delay each.
  The flat sum (539.8 ps) keeps 55.2 ps to its 595 ps limit.
- Flat skew of `clk_core` rose from 53.0 to 80.7 ps at SS (limit 100 ps):
  the top's flops come out at 459 to 490 ps, earlier than the partitions'
  latest sinks (540 ps), because the balance aims the mean of the top's
  flops at the mean of the partitions' sinks.
- The flat timing report's port paths, reported and not judged, read
  -35.0 ps of hold at SS on `rec0_data[147]` (from `u_merge0.link_data[147]`)
  because flat the port budgets count from the mean arrival over all sinks,
  the partitions' flops included, later than the top's port registers; the
  cluster's sign-off passes the same ports against its own reference
  (`runs/own-checks-05.rst`).
- Size: the partition is 2.7 times the planned 26,000 cells and holds nine
  SRAMs at three engines, so the cluster has 72 macros against the 80 of
  the statement of work, which counted four engines. The locked cells limit
  (52,000) is below the netlist, which the size check still allows.
- The late change (`rev_b`, oldest-message-first bank arbiters) is not
  started. The arbiters of `rev_a` are kept as their own modules in
  synthesis (124 cells of the four), so that the change can find them.
  Trial syntheses of an oldest-first arbiter that compares the request
  tags inside each arbiter came out at 430 cells for the four, and at 252
  with the fixed mapping of tags to engines, both over the 250 cells that
  the change may add or move. The next attempt computes the engines' age
  order once, beside the arbiters, and shares it among the four banks.
- Write-heavy templates miss the rate goal (Design review, row 19): with
  one-byte values a partition retires a message every 12.23 cycles at 16
  written fields and 18.00 at 24, against 8 and the ingress bound (8.25 and
  11.25). The goal holds up to 13 written fields. Whether the goal is
  narrowed or the design changed is not decided.
- A record launched in the cycle before `rst_core_n` falls is still on its
  link at the first core edge after it, which the bench counts as a record
  in reset and the Interface does not settle; no run covers it now
  (Verification, Ordering unit runs).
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
| `scripts/` | The project's own checks: placement and scan targets, scan shift, flat timing, flat clock, flat IR drop, utilization, Vt mix |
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
| `make own-checks` | Scan shift, reset check, flat timing, flat clock, flat IR drop, utilization and Vt mix on the signed-off layouts |
| `make model` | The three Murphi models (outside CI, about ten minutes on two threads) |
| `make model-broken` | Wrong copies of the pipeline and merge models, each of which must fail (outside CI) |
| `make -f Makefile.flow finish-mdd_decoder` | Partition to GDS (about eight minutes on eight threads) |
| `make -f Makefile.flow eco-mdd_cluster` | The ECO stage's first round on the routed cluster (under a minute) |
| `make -f Makefile.flow signoff-parasitics-mdd_cluster eco-signoff-mdd_cluster finish-mdd_cluster` | Its second round, on the sign-off command's parasitics of the finished cluster (about ten minutes; part of `make layouts`) |

`build/` is a link to a folder outside the checkout on the build machine and
starts empty in CI.
