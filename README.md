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
ends SIGNOFF PASS. The cluster is routed to GDS on M1 to M7, but its full
sign-off run was not completed: its checks were run in parts, DRC and LVS
did not finish, and slew at four partition output pins fails by up to
19.5 ps (see Status).

## Targets and results

Both levels were built from commit 7b02fdf: the partition's fifth layout of
run partition-08 and the cluster's run cluster-route-02. Sign-off figures
come from the partition's full `signoff run` and from the cluster's runs in
parts on those layouts (excerpts in `runs/signoff-01.rst`); own-check
figures from `runs/own-checks-01.rst`; the bench figures from the bench at
d5d161a.

| Target (specification) | Measured | Run |
|---|---|---|
| `clk_core` 1.171875 GHz at SS, setup uncertainty 25 ps, 5% OCV | partition: setup slack +53.3 ps at SS; cluster: slack passes in both modes at SS, TT and FF; flat register-to-register +30.2 ps | sign-off, own checks |
| Hold at FF, uncertainty 8 ps | partition: +6.7 ps; flat register-to-register +7.2 ps | sign-off, own checks |
| Insertion delay at most 595 ps, skew at most 100 ps, flat to every flop and SRAM | `clk_core` 580.1 ps and 68.5 ps at SS, 418.9 ps and 62.1 ps at FF (140,255 flops, 72 SRAMs); partition alone 309.8 ps of its 310 ps share | own checks |
| One field per engine per cycle: engine-cycles per message at most 24 | 8.00 x 3 = 24.0 | bench `workload` |
| Engines 3 to 6 | 3 | `mdd_pkg` |
| Partition cells: planned 26,000, limit 52,000 | 70,754 synthesized (the size check allows 78,000) | sign-off |
| Cluster top cells: planned 14,000, limit 28,000 | 16,658 synthesized | sign-off |
| Partition 1:2 | 125.9 x 249.6 um, 59.8% of the core in cells and macros | sign-off, own checks |
| Channels between partitions at most 12 um | 9.98 um (columns), 11.76 um (rows); die 535.7 x 559.2 um | cluster-06, cluster-route-02 |
| Partition layers M1 to M5, cluster to M7 | routed within them at both levels, no router violation | sign-off |
| SLVT at most 32% of cells | partition 8.6%, cluster top 15.3% | own checks |
| Static IR drop at most 1.0% in the partition, 1.5% at the top | partition 0.24%; cluster 0.97% (fed at the bump plan) | sign-off |
| DRC and LVS | partition: pass; cluster: routing check passes, DRC and LVS not completed (stopped unfinished at the end of the session) | sign-off |
| Scan: every chain shifts | 10 of 10 partition chains, 13 of 13 cluster chains | own checks |
| Bench, coverage, mutants | 12 runs pass; lines 100%, branches 99.8%; mutants 27 of 30 and 17 of 20 (control) in both the partition's and the cluster's draws | sign-off, CI |

## Status

The plan is in `doc/specification.rst` (the specification with its
floorplan and clocking), the ports and registers in `doc/interface.rst`, the
review of the plan in `doc/design_review.rst`, the bench in
`doc/verification.rst`, the Murphi models in `doc/models.rst` and the notes
for chip integration, with the RTL freeze, in `doc/integration.rst`.

Closed: the RTL of both levels at three engines, frozen at 9a106e7 (see
the integration notes); the self-checking cluster bench (twelve runs, about
30 s) against the in-order reference model, with coverage and mutants in
CI; both Murphi models; the partition from RTL to GDS with scan, clock tree,
power grid, routing, hand-off views (abstract LEF, GDS, and Liberty and SPEF
for each corner, each corner written in a session of its own from an SDC
without the driving cells) and its full sign-off (SIGNOFF PASS); the
cluster from RTL to GDS on the partition's views, with its grid fed at the
specification's bumps; the own checks on both signed-off layouts (scan
shift, flat timing, flat clock, utilization, Vt mix), and the reset check.

Open, with the reason:

- The cluster's full sign-off did not complete in one run. Its checks ran
  on the final layout in parts: lock, size, structure, placement, design,
  equiv, crossings, grid, parasitics, slack and corners pass; bench,
  coverage and mutants pass on the same RTL and bench in CI; macros, power,
  IR drop (0.97%), routing, gatesim, sdc, clocks, constrained, exceptions
  and levels pass in later partial runs; DRC and LVS were started and did
  not finish in the session; electrical fails (next item).
  A full run (about 90 minutes) is the next step, and `signoff/pending`
  lists what failed.
- Slew at the cluster: `ring_out_data[1]` of partitions 3, 5, 6 and 7 reach
  0.3395 ns against 0.32 ns at SS (8 pins, at most 19.5 ps over), where the
  partition's output drives the top's long ring wire. The fix is an ECO on
  the routed top (a buffer beside each pin) or a stronger output buffer in
  the partition; neither was run.
- The clock split of the plan (270 ps to the partition pins, 270 ps inside)
  moved to 250 ps and 310 ps, because the partition is 250 um tall against
  the planned 200 um. The flat sum is met at every corner; the top's part
  reaches 256 ps at SS in the flat measurement, 6 ps over its share, and the
  partition alone leaves 0.2 ps of its own.
- Size: the partition is 2.7 times the planned 26,000 cells and holds nine
  SRAMs at three engines, so the cluster has 72 macros against the 80 of
  the statement of work, which counted four engines. The locked cells limit
  (52,000) is below the netlist, which the size check still allows.
- `make signoff` was written and its steps were run one by one on the
  final layouts; the whole target has not been run from a clean checkout in
  one go (several hours).
- The late change (`rev_b`, oldest-message-first bank arbiters) is not
  started.
- Listed misses: a one-off conflicts-run mismatch on an early build that
  never repeated (`doc/verification.rst`); three mutants of the partition's
  draw survive (two unreachable from any input, one argued unreachable, not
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
| `scripts/` | The project's own checks: placement and scan targets, scan shift, flat timing, flat clock, utilization, Vt mix |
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
| `make own-checks` | Scan shift, reset check, flat timing, flat clock, utilization and Vt mix on the signed-off layouts |
| `make model` | Both Murphi models (outside CI, about six minutes) |
| `make -f Makefile.flow finish-mdd_decoder` | Partition to GDS (about eight minutes on eight threads) |

`build/` is a link to a folder outside the checkout on the team's machines and
starts empty in CI.
