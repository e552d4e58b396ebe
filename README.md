# Elbaite-MDD

Elbaite-MDD is a market-data decoder cluster for ASAP7 at 1.171875 GHz. The
cluster (`mdd_cluster`) holds eight copies of a hardened decoder partition
(`mdd_decoder`), one for each 25GbE multicast feed, and a thin top that stamps
every packet with its receive time and merges the decoded records onto two
256-bit credit links to the order-book block. Each partition parses
stop-bit-encoded messages eight bytes a cycle, decodes them speculatively in
three template engines against a four-bank dictionary, replays a message that
read a key an older one wrote later, and retires 190-bit records in order.

![Decoder partition after placement](doc/images/mdd_decoder_placed.png)

The design is **not signed off**. This hand-off holds the RTL, testbench,
models, constraints and the flow of both levels through placement; routing,
GDS and the full sign-off are open (see Status).

## Targets and results

Figures name the run that made them (records in `runs/`); runs partition-04
and the bench figures are from commit ce2454b and later, cluster-06 from
bc781e3. Slack before the clock tree is with ideal clocks and placement
wires, so it is an estimate of what routing will give.

| Target (specification) | Measured | Run |
|---|---|---|
| `clk_core` 1.171875 GHz at SS, setup uncertainty 25 ps, 5% OCV | partition: WNS +50.5 ps after placement | partition-04 |
| the same, cluster | WNS -15.7 ps with global-route wires (-107.4 ps on the placement estimate) | cluster-06 |
| Hold at FF, uncertainty 8 ps | partition after its tree, at global route: +9.4 ps at FF, +25.1 ps at SS; cluster not run | partition-05 |
| One field per engine per cycle: engine-cycles per message at most 24 | 8.00 x 3 = 24.0 | bench `workload` |
| Engines 3 to 6 | 3 | `mdd_pkg` |
| Partition cells: planned 26,000, limit 52,000 | 70,763 (size check allows 78,000) | partition-04 |
| Cluster top cells: planned 14,000, limit 28,000 | 16,710 synthesized, 26,683 placed | cluster-06 |
| Partition 1:2 at 50% starting utilization | 125.9 x 249.6 um, 50% at floorplan, 56% placed | partition-04 |
| Channels between partitions at most 12 um | 9.98 um (columns), 11.76 um (rows); die 535.7 x 559.2 um | cluster-06 |
| Partition layers M1 to M5, cluster to M7 | checked on both placed levels | partition-04, cluster-06 |
| SLVT at most 32% of cells | 6.3% | partition-04 |
| Insertion delay at most 595 ps, skew at most 100 ps | partition share (270 ps): 321 ps at SS, not met; skew 45.5 ps; cluster tree not built | partition-05 |
| Static IR drop at most 2.5% (1.0% partition, 1.5% top) | not run | |
| Sign-off (`signoff run`) at both levels | lock, design, bench, coverage (lines 100%, branches 99.8%) and mutants pass (27 of 30, 17 of 20 in control logic); early checks (constraints, exceptions, taps) pass on both levels; the rest not run | function-01, CI |
| Routing | partition: detailed route with 2 violations at one ingress macro pin; cluster not routed | partition-07 |


## Status

The plan is in `doc/specification.rst` (the specification with its
floorplan and clocking), the ports and registers in `doc/interface.rst`, the
review of the plan in `doc/design_review.rst`, the bench in
`doc/verification.rst` and the Murphi models in `doc/models.rst`.

Closed: the full RTL of both levels at three engines; the self-checking
cluster bench (twelve runs, all passing, 25 to 30 s) against the in-order
reference model; both Murphi models (no fault found); the partition through
synthesis and placement at the real clock with scan, spares and its
placement checks; equivalence of the placed partition with the RTL; the
four-state reset check; the early sign-off of the partition.

Open, with the reason:

- Cluster timing after placement is within the 43 ps margin with
  global-route wires (-15.7 ps) but not on the placement estimate
  (-107.4 ps); the south row's records into the band are the worst paths.
- The partition's clock tree takes 321 ps of insertion at SS against its
  270 ps share (skew, setup and hold are met at global route); a designed
  trunk did not do better. Detailed routing of the partition leaves two
  violations at the odd ingress macro's first pin. The cluster's tree and
  routing, GDS, views for hand-off, IR drop, DRC and LVS, and the full
  sign-off of both levels have not been run.
- Coverage is in CI (lines 100%, branches 99.8%), but RTL freeze has not
  been declared.
- The late change (`rev_b`, oldest-message-first bank arbiters) is not
  started.
- The partition is 2.7 times the planned 26,000 cells and holds nine SRAMs
  at three engines, so the cluster has 72 macros against the 80 counted in
  the statement of work for four engines.


## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mdd_pkg.sv` holds the parameters |
| `tb/` | Cluster testbench, reference model, macro simulation models |
| `model/` | Murphi models of the speculation protocol and the ordering pipeline (`make model`) |
| `doc/` | Specification, interface, design review, verification and models |
| `constraints/` | SDC of both levels, by mode (`func`, `shift`) |
| `flow/` | Floorplan, pins, power grid, scan, placement scripts of both levels |
| `tools/` | Everything that names the synthesis, placement and routing, simulation and equivalence tools: command lines, synthesis script, versions, log excerpts |
| `signoff/` | Sign-off configurations; the limits files are the specification's and are locked |
| `runs/` | Run table and the records of runs that decided something |
| `scripts/` | The project's own checks (placement and scan targets) |
| `tests/` | Test inputs: `cases/` written here, `fixtures/` taken from elsewhere |

## Building and testing

Tools needed: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, placement and routing, simulation
and equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator, Yosys and rumur.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: `.ci/run` calls it |
| `make model` | Both Murphi models (outside CI, about six minutes) |
| `make -f Makefile.flow place-mdd_decoder` | Partition through placement |

`build/` is a link to a folder outside the checkout on the team's machines and
starts empty in CI.
