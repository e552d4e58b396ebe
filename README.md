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

The design is **not signed off**. The partition `mdd_decoder` (revision
`rev_a`) is routed to GDS with hand-off views, and its full sign-off run
ends SIGNOFF PASS. The cluster is routed to GDS on M1 to M7 on a rebuilt
power grid, and its full sign-off run ends SIGNOFF OPEN with 27 checks passing; the static
IR drop at the top (1.53% and 1.55% against its 1.5% share, from 3.49% and
4.08%) is the one item listed in `signoff/pending`; see Status.

## Targets and results

The partition's figures come from its sixth layout (run partition-09, flow
of commit a8cc43d) and its full `signoff run` (`runs/signoff-02.rst`); the
cluster's from cluster-route-05 (flow of commit 20684fa, built into
`build/cluster-ring`) and its full `signoff run` (`runs/signoff-03.rst`);
own-check figures from `runs/own-checks-03.rst`; the bench figures from the
bench at d5d161a.

| Target (specification) | Measured | Run |
|---|---|---|
| `clk_core` 1.171875 GHz at SS, setup uncertainty 25 ps, 5% OCV | partition: setup slack +19.9 ps at SS; cluster: +10.9 ps; flat register-to-register +12.6 ps | sign-off, own checks |
| Hold at FF, uncertainty 8 ps | partition: +7.1 ps; cluster: +6.3 ps; flat register-to-register +7.1 ps | sign-off, own checks |
| Insertion delay at most 595 ps, skew at most 100 ps, flat to every flop and SRAM | `clk_core` 574.6 ps and 59.7 ps at SS, 400.3 ps and 56.8 ps at FF (140,255 flops, 72 SRAMs); top part 243.7 to 264.3 ps, over its 250 ps share; partition alone 311.6 ps, 1.6 ps over its 310 ps share | own checks |
| One field per engine per cycle: engine-cycles per message at most 24 | 8.00 x 3 = 24.0 | bench `workload` |
| Engines 3 to 6 | 3 | `mdd_pkg` |
| Partition cells: planned 26,000, limit 52,000 | 70,754 synthesized (the size check allows 78,000) | sign-off |
| Cluster top cells: planned 14,000, limit 28,000 | 16,661 synthesized, 32,335 placed with buffers | sign-off |
| Partition 1:2 | 125.9 x 249.6 um, 59.9% of the core in cells and macros | sign-off, own checks |
| Channels between partitions at most 12 um | 9.98 um (columns), 11.76 um (rows); die 535.7 x 559.4 um | cluster-route-05 |
| Partition layers M1 to M5, cluster to M7 | routed within them at both levels, no router violation | sign-off |
| SLVT at most 32% of cells | partition 3.5%, cluster top 13.5% | own checks |
| Static IR drop at most 1.0% in the partition, 1.5% at the top | partition 0.23%; cluster 1.53% (VDD) and 1.55% (VSS): **missed**, listed in `signoff/pending` | sign-off |
| Static IR drop at most 2.5% per rail, both levels | 0.82% (VDD) and 2.08% (VSS), every cell of both levels at its place | own check (flat) |
| Slew and capacitance limits | both levels pass at every corner (the cluster after its ECO stage) | sign-off |
| DRC and LVS | pass at both levels (the cluster's DRC on 605 of its 3,024 windows, as the command draws them; 1,721,143 markers of the 15 rules that stock blocks break too are not judged) | sign-off |
| Scan: every chain shifts | 10 of 10 partition chains, 13 of 13 cluster chains | own checks |
| Bench, coverage, mutants | 12 runs pass; lines 100%, branches 99.8%; mutants 27 of 30 and 17 of 20 (control) in both the partition's and the cluster's draws | sign-off, CI |

## Status

The plan is in the Specification (with its floorplan, clocking, power and
port budgets), the ports and registers in the Interface, the review of the
plan in the Design review, the bench in Verification, the Murphi models in
Models and the notes for chip integration, with the RTL freeze, in
Integration (all in `doc/`).

Closed: the RTL of both levels at three engines, frozen at 9a106e7 (see
Integration, RTL freeze); the self-checking cluster bench (twelve runs,
about 30 s) against the in-order reference model, with coverage and
mutants in CI; both Murphi models; the partition from RTL to GDS with scan,
clock tree, power grid, routing, output buffers beside its pins, hand-off
views (abstract LEF, GDS, and Liberty and SPEF for each corner, each corner
written in a session of its own from an SDC without the driving cells) and
its full sign-off (SIGNOFF PASS); the cluster from RTL to GDS on the
partition's views, with the partitions' clock pins on a trunk of their own
whose buffers are fixed on their rows, a grid of 0.608 um M6 and M7 straps
on a 2.7 um pitch fed at the specification's bumps, and an ECO stage on the
routed database that buffers slew (clock nets too), repairs setup, pads
hold and fails on any miss left; its full sign-off with every check but the
IR drop passing (SIGNOFF OPEN, 27 passed, 107 minutes); the own checks (scan shift, flat
timing, flat clock, flat IR drop of both levels, utilization, Vt mix) and
the reset check on the sign-off runs' files. Earlier: both levels rebuilt
from an empty build folder in a fresh clone at 398e8ee by `make layouts` to
the same DEF and netlist as this machine's build, byte for byte, and
`.ci/run` from a fresh clone with an empty HOME passed at f6c0eae; neither
was repeated on the present flow.

Open, with the reason:

- Cluster IR drop at the top: the full sign-off reads 1.53% (VDD) and 1.55%
  (VSS) against the top's 1.5% share on cluster-route-05, worst at the
  south row's partitions. The top grid was rebuilt for it: M6 and M7
  straps at 0.608 um, the widest that the rules allow, on a 2.7 um pitch
  (from 0.288 um at 5.4 um and 0.544 um at 10.8 um), which took the drop
  from 3.49% and 4.08%. The check draws each partition's 81 mW at the ends
  and the centre of its M5 pin shapes; the project's flat run, with every
  cell of both levels at its place, reads 0.82% (VDD) and 2.08% (VSS)
  against the 2.5% of both levels together. Its worst VSS point lies at the
  die's west edge, where the VSS bumps begin 50 um in, and there the top's
  part of VSS is about 1.85%, so the share is missed in that model too. The
  next step is the feed of the die's edges (runs/cluster-route-05.rst).
- Clock shares: the partition's tree alone reaches 311.6 ps at SS against
  its 310 ps share (1.6 ps over), so `make own-checks` fails on that item;
  the top's part now reaches 264.3 ps at the partitions' pins (reported
  against its 250 ps share, not judged). The flat sum (574.6 ps) keeps
  20.4 ps to its 595 ps limit.
- `make signoff` has not been run end to end in one go, and `make layouts`
  at the present flow has not been run from a fresh clone: the cluster
  that was signed off was built into `build/cluster-ring` from the same
  netlist by the committed flow (floorplan onwards, then the ECO stage and
  the finish), and signed off with `-D cluster_build=build/cluster-ring`.
  The cluster's sign-off takes about 2.5 hours, most of it DRC.
- Size: the partition is 2.7 times the planned 26,000 cells and holds nine
  SRAMs at three engines, so the cluster has 72 macros against the 80 of
  the statement of work, which counted four engines. The locked cells limit
  (52,000) is below the netlist, which the size check still allows.
- The late change (`rev_b`, oldest-message-first bank arbiters) is not
  started.
- Listed misses: a one-off conflicts-run mismatch on an early build that
  never repeated (Verification); three mutants of the partition's draw
  survive (two unreachable from any input, one argued unreachable, not
  proved).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mdd_pkg.sv` holds the parameters |
| `tb/` | Cluster testbench, reference model, macro simulation models, scan shift bench |
| `model/` | Murphi models of the speculation protocol and the ordering pipeline (`make model`) |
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
and rumur.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: `.ci/run` calls it |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off of each level, then the own checks (several hours) |
| `make layouts` | Both levels to GDS, with the partition's views for the cluster |
| `make own-checks` | Scan shift, reset check, flat timing, flat clock, flat IR drop, utilization and Vt mix on the signed-off layouts |
| `make model` | Both Murphi models (outside CI, about six minutes) |
| `make -f Makefile.flow finish-mdd_decoder` | Partition to GDS (about eight minutes on eight threads) |
| `make -f Makefile.flow eco-mdd_cluster` | The ECO stage on the routed cluster (under a minute) |

`build/` is a link to a folder outside the checkout on the build machine and
starts empty in CI.
