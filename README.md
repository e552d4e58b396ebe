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

The current build carries five mends made after cluster-route-08 (Design
review, rows 30 to 34): the ring node takes frames back to back, the ingress
write side takes its one-time reset events from registered copies of the
reset, the record FIFOs' first credits wait eight core edges after the
cluster's release, buffer words are freed as records retire, and the commit
passes to the next message once the committing one has no dictionary
access left. Both levels of both steppings were laid out again from a fresh
clone (runs partition-11 and cluster-route-09) and are signed off: SIGNOFF
PASS for the partition and the cluster at `rev_a` and at `rev_b` (records
signoff-07 and signoff-08, `runs/`), and again with the release bars on the
bench of 1cc06b5 (record signoff-09; SIGNOFF PASS for all four). The figures below
name their runs.

## Targets and results

Layout figures are of partition-11 and cluster-route-09 at `rev_a`, from the
sign-off runs in signoff-07 (the partition) and signoff-08 (the cluster)
and from the own checks on their files (`runs/own-checks-07.rst`). The runs
at `rev_b` (signoff-08, `runs/own-checks-08.rst`) give the same figures
within 0.2 ps, 0.1 mW and 0.1 point, except the cell count and the mutants,
which the table names. Bench figures come from the bench at the commit of
this README.

| Target (specification) | Measured | Run |
|---|---|---|
| `clk_core` 1.171875 GHz at SS, setup uncertainty 25 ps, 5% OCV | partition: setup slack +43.7 ps at SS; cluster: +1.5 ps at SS; flat register-to-register and port paths +2.4 ps at SS | signoff-07, signoff-08, own checks |
| Hold at FF (and SS), uncertainty 8 ps | partition: +6.3 ps at FF, +20.6 ps at SS; cluster +7.7 ps at FF; flat +6.4 ps at FF, ports included | signoff-07, signoff-08, own checks |
| Insertion delay at most 595 ps, skew at most 100 ps, flat to every flop and SRAM | `clk_core` 489.7 ps and 57.6 ps at SS, 352.8 ps and 56.8 ps at FF; top part 215.1 to 221.8 ps at the partitions' pins (share 250 ps); inside the partitions up to 272.4 ps (share 310 ps); insertion figure for neighbours 461.6 ps at SS, 371.2 ps at TT, 323.6 ps at FF | own checks (`runs/own-checks-07.rst`) |
| One field per engine per cycle: engine-cycles per message at most 24 | 8.00 x 3 = 24.0 | bench `workload` |
| The same for packets up to 2,048 bytes | 8.00 cycles a message up to 1,890 bytes; 8.40 at 2,044 bytes, a listed miss | bench `large_packet_rate` |
| The same with write-heavy templates | 10.00 cycles a message at 16 written fields of 24 wherever they lie, 18.00 at 24; 24 deltas 24.83, a listed miss | benches `write_heavy_rate`, `write_rate`, `delta_rate` |
| Engines 3 to 6 | 3 | `mdd_pkg` |
| Partition cells: planned 26,000, limit 52,000 | 71,689 synthesized, 71,015 at `rev_b` (the size check allows 78,000) | signoff-07, signoff-08 |
| Partition 1:2, die-area goal 31,500 um2 | 125.855 x 249.55 um (31,407 um2), 59.6% of the core in cells and macros; cluster core 86.7% | signoff-07, own checks |
| Cluster die-area goal 300,000 um2 | 535.464 x 559.44 um (299,560 um2), the same die as cluster-route-08, since the partition's outline is unchanged | signoff-08 |
| Partition layers M1 to M5, cluster to M7 | partition routed within M1 to M5 | signoff-07 |
| SLVT at most 32% of cells | partition 4.3% (rev_a and rev_b), cluster top 10.8% | own checks, partition-11, cluster-route-09 |
| Static IR drop at most 1.0% in the partition, 1.5% at the top | partition 0.21%; cluster 1.23% (VSS) and 0.89% (VDD), fed at the specification's bumps | signoff-07, signoff-08 |
| Static IR drop at most 2.5% per rail, both levels | 0.69% (VDD) and 1.60% (VSS), every cell of both levels at its place | own check (flat) |
| Power on the workload | partition 79.7 mW, of it 59.6 mW in the macros; cluster 647.2 mW, of it 637.7 mW in the partitions | signoff-07, signoff-08 |
| DRC and LVS | pass at both levels and steppings (the deck on 65 of the partition's 325 windows and 605 of the cluster's 3,024, as the command draws them) | signoff-07, signoff-08 |
| Scan: every chain shifts | 10 of 10 partition chains and 13 of 13 cluster chains, both steppings | own checks, partition-11, cluster-route-09 |
| Bench, coverage, mutants (the design's own bench, as a release counts them) | lines 100%, branches 99.8% at both levels; mutants 93.3% and 90.0% (partition, all and control), 90.0% and 95.0% (partition `rev_b`), 86.7% and 85.0% (cluster), 86.7% and 85.0% (cluster `rev_b`) | signoff-09 |

## Status

The plan is in the Specification (with its floorplan, clocking, power and
port budgets), the ports and registers in the Interface, the review of the
plan in the Design review, the bench in Verification, the Murphi models in
Models and the notes for chip integration in Integration (all in `doc/`).

Closed before this build: the RTL of both levels at three engines; the
self-checking cluster bench against the in-order reference model, with
coverage and mutants in CI; the three Murphi models (speculation, ordering
pipeline as built, link merge); the partition from RTL to GDS with scan,
clock tree, power grid, routing, output buffers beside its pins and
hand-off views (abstract LEF, GDS, and Liberty and SPEF for each corner,
each corner written in a session of its own from an SDC without the driving
cells); the cluster from RTL to GDS on the partition's views, with the
partitions' clock pins on a trunk of their own, a grid of M6 and M7 straps
on a 2.16 um pitch fed at the specification's bumps, and an ECO stage on the
routed database that buffers slew, balances the partitions' pins and the
top's flops to the partitions' mean sink arrival, repairs setup, pads hold
and fails on any miss left; the own checks (scan shift, flat timing, flat
clock with both shares, flat IR drop of both levels, utilization, Vt mix)
and the reset check. Both levels were signed off on the RTL before this
build's mends (signoff-05; the partition again in signoff-06).

Closed in this build (Design review, rows 30 to 34, each with a run or
check that fails on the design before its mend):

- Broadcast writes kept on the ring back to back complete: a node takes
  every frame addressed to it while its core domain is able, which holds
  while `clk_core` runs at more than twice `clk_ring` (bench
  `ring_broadcast`, both steppings).
- A MAC reset in mid-packet gives exactly one drop record: the write side's
  one-time events read a registered copy of the reset, the ring node's
  handshake registers follow its launch register, and the reset ports'
  crossing waiver names only registers that take a constant in reset
  (`make reset-data-check`, in CI, with its own failing cases).
- The record FIFOs' credits reach partitions that leave core reset up to
  nine edges after the top, against six that the constraints allow
  (`make reset-skew` with partitions three, four, six and nine cycles
  late; own check `reset-spread`: two core edges against nine covered, on
  this build).
- Packets up to 1,890 bytes keep 8.00 cycles a message (bench
  `large_packet_rate`).
- 16 written copy fields of 24 take 10.00 cycles a message wherever they
  lie (bench `write_heavy_rate`).
- The partition's outline stays the one frozen at the RTL freeze
  (125.855 x 249.55 um), and the cluster's die with it.
- rev_b's sign-off configurations hold `[frozen]` tables (the partition's
  written by the ECO stage from its plan), and `make signoff` builds and
  signs off both steppings (`make cluster-rev_b` builds rev_b's cluster
  from the frozen top and rev_b's partition views). rev_b's ECO on
  partition-11: 76 cells removed, 43 added, 18 spares rewired, none moved,
  setup +32.96 ps at SS and hold +7.41 ps at FF on the stage's extraction.
- The cluster's ECO stage judges its round on the sign-off's parasitics by a
  third round on its own extraction, since nets that the edit splits keep
  stale parasitics in that session (run cluster-route-09).

Sign-off of this build, in a fresh clone (the tree of 9268838 for the
layouts; 785a51b for the sign-off runs, whose RTL differs only in a
simulation-only guard of an assertion, with an identical netlist):

| Level and stepping | Result | Setup at SS, hold at FF | Record |
|---|---|---|---|
| Partition `rev_a` | SIGNOFF PASS, 28 checks | +43.7 ps, +6.3 ps | signoff-07 (second run) |
| Partition `rev_b` | SIGNOFF PASS, 29 checks (frozen among them) | +43.7 ps, +6.3 ps | signoff-08 |
| Cluster `rev_a` | SIGNOFF PASS, 29 checks (levels among them) | +1.5 ps, +7.7 ps | signoff-08 |
| Cluster `rev_b` | SIGNOFF PASS, 30 checks (frozen and levels among them) | +1.5 ps, +7.7 ps | signoff-08 |

The first partition run of signoff-07 failed gatesim on the ring node's new
assertion, which judged the random power-up state of the gate-level runs;
the assertion now waits for the node's first ring reset and stays out of
synthesis. The cluster's run in signoff-07 had failed levels only, because
it started before the partition's run had ended; signoff-08 ran each
cluster after its partition, as `make signoff` orders them.

Release runs of the same layouts (record signoff-09, `signoff run
SIGNOFF.toml --release` in a fresh clone of 1cc06b5, whose RTL is that of
785a51b). Its bench adds what came after signoff-08: a counter check of
every feed, the crossbar monitor's checks, and the conflicts run beginning
with the replay contention traffic, held on `rev_b` to six replays a
partition. A release counts only the design's own bench for the mutant
bars, allows nothing pending, and compares the figures with the record:

| Level and stepping | Result | Mutants, all and control (bars 85%, 70%) |
|---|---|---|
| Partition `rev_a` | SIGNOFF PASS, 29 checks (record among them) | 93.3%, 90.0% |
| Partition `rev_b` | SIGNOFF PASS, 30 checks | 90.0%, 95.0% |
| Cluster `rev_a` | SIGNOFF PASS, 30 checks (levels and record among them) | 86.7%, 85.0% |
| Cluster `rev_b` | SIGNOFF PASS, 31 checks (frozen, levels and record among them) | 86.7%, 85.0% |

Setup, hold, die, IR drop and power equal signoff-08's within 0.01 ps and
0.1 mW. Later commits change only documents, the make targets of the
failing cases and their notes, not the RTL, the bench or the layouts.
`.ci/run` was not run from a fresh clone at these commits: its one start,
beside the two partition runs, was stopped when memory ran out. The make
targets that run the changed bench (monitor-runs on both steppings,
test-age-round-check, replay-contention, flush-grant, ring-broadcast,
bench-rev_b, reset-skew and their failing cases, and the new
test-replay-count-check) were run one by one at 1cc06b5 to f3733b0 and
passed.

Own checks on these layouts (`runs/own-checks-07.rst` for `rev_a`,
`runs/own-checks-08.rst` for `rev_b`) pass on both steppings: scan shift
(10 of 10 and 13 of 13 chains), Vt mix, the reset check, flat timing
(thinnest +2.4 ps of setup at SS, from a partition's `pkt_start` register
to a stamp queue clock gate at the top), flat clock with both shares, reset
spread (two core edges against nine covered), utilization and flat IR
drop (0.69% VDD, 1.60% VSS at `rev_a`, against 2.5%, the same at `rev_b`).

Open, with the reason:

- Packets of 2,044 bytes take 8.40 cycles a message, not 8: such a packet
  fills all 256 words of the buffer, so the next one completes only after
  the last record of the current one, and packets are decoded only after
  their last beat (Specification, Rates).
- Write-heavy templates miss the rate goal from 15 written fields on: a
  message that writes more than 14 keys waits for its commit, so `W`
  written fields of 15 to 24 take `W - 6` cycles a message (18.00 at 24);
  the `write_rate` run gives 10.77 at 16. Whether the goal is narrowed is
  not decided.
- A run of one template of 24 delta fields takes 24.83 cycles a message
  (22.67 in `rev_b`), not the banks' 12: each message reads the keys that
  the one before it writes, mostly before the writes, and is replayed about
  once. The bench's `delta_rate` run, which holds it to 12, fails in both
  steppings and is kept as a listed miss outside CI and the sign-off's
  bench (`make -f tools/poppy.mk rate-runs RATE_TESTS=delta_rate`).
- Size: the partition is 2.8 times the planned 26,000 cells and holds nine
  SRAMs at three engines, so the cluster has 72 macros against the 80 of
  the statement of work, which counted four engines. The locked cells limit
  (52,000) is below the netlist, which the size check still allows.
- Surviving mutants: the release runs' draws keep four in the partition at
  `rev_a` and at `rev_b` and seven in the cluster at `rev_b` (signoff-09).
  Partition mutants 93 and 99 are caught only by the crossbar monitor of
  the own runs, which the sign-off's netlist cannot bind, and the others in
  `rev_a`'s draws change no output as far as we can tell, three of them
  proved (Verification, Survivors of the present draws). `rev_b`'s mutant
  19, in its own age order, changes grants but no record, and is caught
  only by the monitor-bound conflicts and drain runs.
- Listed misses: a one-off conflicts-run mismatch on an early build that
  never repeated (Verification); the read-withdrawal logic of the ring node
  is reached by no run of the committed bench, so mutants drawn there would
  likely survive; the reset_ring run sends frames inside the four ring
  cycles after `rst_ring_n` rises and passes only because the bench sends
  dropped frames again; a hold-off of the first grants shortened by a
  mutant is seen only by the forced `make reset-skew` (six and nine cycles
  late) and the reset spread check, not by the sign-off's unforced build.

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
| `make test` | The test command that CI runs: `.ci/run` calls it (2,725 s from a fresh clone with an empty HOME at 8b5e0e6, most of it in the cluster's mutant check) |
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
