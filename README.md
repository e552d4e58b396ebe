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
ends SIGNOFF PASS. The cluster is routed to GDS on M1 to M7, and its full
sign-off run ends SIGNOFF OPEN: 27 checks pass, DRC and LVS among them,
and the static IR drop (3.49% and 4.08% against 1.5%) fails and is listed
in `signoff/pending`; see Status.

## Targets and results

The partition's figures come from its sixth layout (run partition-09, flow
of commit a8cc43d) and its full `signoff run`; the cluster's from
cluster-route-04 (flow of commit 3a5ae1f; the later commits change no
layout, which the ECO stage's byte-identical rerun shows) and its full
`signoff run` (excerpts in `runs/signoff-02.rst`); own-check figures from
`runs/own-checks-02.rst`; the bench figures from the bench at d5d161a.

| Target (specification) | Measured | Run |
|---|---|---|
| `clk_core` 1.171875 GHz at SS, setup uncertainty 25 ps, 5% OCV | partition: setup slack +19.9 ps at SS; cluster: +7.9 ps; flat register-to-register +3.9 ps | sign-off, own checks |
| Hold at FF, uncertainty 8 ps | partition: +7.1 ps; cluster: +6.2 ps; flat register-to-register +7.1 ps | sign-off, own checks |
| Insertion delay at most 595 ps, skew at most 100 ps, flat to every flop and SRAM | `clk_core` 549.7 ps and 64.3 ps at SS, 387.1 ps and 62.1 ps at FF (140,255 flops, 72 SRAMs); top part 211.6 to 239.4 ps of its 250 ps share; partition alone 311.6 ps, 1.6 ps over its 310 ps share | own checks |
| One field per engine per cycle: engine-cycles per message at most 24 | 8.00 x 3 = 24.0 | bench `workload` |
| Engines 3 to 6 | 3 | `mdd_pkg` |
| Partition cells: planned 26,000, limit 52,000 | 70,754 synthesized (the size check allows 78,000) | sign-off |
| Cluster top cells: planned 14,000, limit 28,000 | 16,661 synthesized (sign-off count on cluster-route-04) | sign-off |
| Partition 1:2 | 125.9 x 249.6 um, 59.9% of the core in cells and macros | sign-off, own checks |
| Channels between partitions at most 12 um | 9.98 um (columns), 11.76 um (rows); die 535.7 x 559.2 um | cluster-06, cluster-route-04 |
| Partition layers M1 to M5, cluster to M7 | routed within them at both levels, no router violation | sign-off |
| SLVT at most 32% of cells | partition 3.5%, cluster top 10.4% | own checks |
| Static IR drop at most 1.0% in the partition, 1.5% at the top | partition 0.23%; cluster 3.49% (VDD) and 4.08% (VSS): **missed**, listed in `signoff/pending` | sign-off |
| Slew and capacitance limits | both levels pass at every corner (the cluster after its ECO stage) | sign-off |
| DRC and LVS | pass at both levels (the cluster's DRC on 605 of its 3,024 windows, as the command draws them) | sign-off |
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
partition's views, with the partitions' clock pins on a trunk of their own,
its grid fed at the specification's bumps, and an ECO stage on the routed
database that buffers slew and pads hold and fails on any miss left; the
own checks (scan shift, flat timing, flat clock, utilization, Vt mix) and
the reset check on the sign-off runs' layouts; both levels rebuilt from an
empty build folder in a fresh clone at 398e8ee by `make layouts` (15.5
minutes) to the same DEF and netlist as this machine's build, byte for byte,
and the same GDS but for its dates (the signed-off partition, and the
cluster's cluster-route-03, before the clock trunk); `.ci/run` from a fresh
clone with an empty HOME passed at f6c0eae (40 minutes). The later commits
move the router's own commands into `tools/`, which the ECO stage's
byte-identical rerun and the placed-design check were run on, and change
documents and records.

Open, with the reason:

- Cluster IR drop: the full sign-off reads 3.49% (VDD) and 4.08% (VSS) of
  static drop on cluster-route-04 (the same on cluster-route-03),
  worst at the partitions' centres, against
  the top's 1.5% share. The check draws each partition's 81 mW at the ends
  and the centre of its M5 supply pins, and that current crowds into the
  three M6 straps of the top that cross them there (M6 to M7 vias of up to
  5.8 mA at the rows' lower edges). The top grid (M6 0.288 um at 5.4 um, M7
  0.544 um at 10.8 um, fed only under the bumps' pads) was not strengthened
  for it in this pass. The 0.97% reported before came from a partial run
  that started before the partition's own run had ended.
- Cluster sign-off verdict: SIGNOFF OPEN on cluster-route-04 (27 passed,
  ir open; 141 minutes, most of it DRC), so the cluster is not signed off
  until the IR drop is met.
- Clock shares: the partition's tree alone reaches 311.6 ps at SS against
  its 310 ps share (1.6 ps over), so `make own-checks` fails on that item;
  the flat sum (549.7 ps) keeps 45 ps to its 595 ps budget.
- Thin margins: flat setup at SS is +3.9 ps, on a partition's `rec_valid`
  into a top clock gate's enable, since the trunk clocks the top's flops
  about 80 ps earlier; the partition's own setup margin fell to +19.9 ps
  when its output buffers moved beside their pins.
- Size: the partition is 2.7 times the planned 26,000 cells and holds nine
  SRAMs at three engines, so the cluster has 72 macros against the 80 of
  the statement of work, which counted four engines. The locked cells limit
  (52,000) is below the netlist, which the size check still allows.
- `make signoff` has not been run end to end in one go: `make layouts` was
  run from a fresh clone, and the sign-off runs and own checks on the
  layouts of this machine's build (the cluster's in `build/cluster-tree`,
  signed off with `-D cluster_build=build/cluster-tree`, built by the
  committed flow). The cluster's run takes about 2.5 hours, most of it DRC.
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
| `make -f Makefile.flow eco-mdd_cluster` | The ECO stage on the routed cluster (under a minute) |

`build/` is a link to a folder outside the checkout on the build machine and
starts empty in CI.
