include = "signoff/mdd_cluster.limits.toml"
design = "designs/mdd_cluster_rev_b.json"

# The frozen top with rev_b's partition views. The layout ECO of rev_b writes
# every file of [files] and of the mdd_decoder macro below, so none of them
# exists before that stage has run.
[vars]
cluster_build = "build/mdd_cluster_rev_b"

[files]
synth = "$cluster_build/synth/mdd_cluster.v"
def = "$cluster_build/final/mdd_cluster.def"
gds = "$cluster_build/final/mdd_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdd_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdd_cluster.shift.sdc"]

# The hardened partition, by the views of its own flow
[[macro]]
name = "mdd_decoder"
lef = "$cluster_build/views/mdd_decoder.lef"
gds = "build/mdd_decoder_rev_b/final/mdd_decoder.gds"
lib = { slow = "$cluster_build/views/mdd_decoder_slow.lib", fast = "$cluster_build/views/mdd_decoder_fast.lib", typical = "$cluster_build/views/mdd_decoder_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["build/rev_b/tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/rev_b/tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/rev_b/tb/macros/fakeregfile_128x64.v"]

# The replay contention run binds a monitor to every partition's crossbar,
# which the bench of design.json may not do, so it is a bench of its own.
# Only coverage and mutants run it, and on the mutant check's flat netlist it
# checks records alone. MDD_REV_B makes the monitor fail the run when the
# oldest request at a bank is not granted.
[[extra_bench]]
top = "mdd_tb"
files = ["build/rev_b/tb/mdd_ref_pkg.sv", "build/rev_b/tb/mdd_monitor_pkg.sv", "build/rev_b/tb/mdd_tb.sv",
  "build/rev_b/tb/mdd_xbar_monitor.sv"]
plusargs = ["+test=replay_contention", "+test=flush_grant"]
timescale = "1ns/1ps"
defines = ["MDD_REV_B"]

# Functional-mode budgets of the ports that the specification's limits leave
# open: each scan chain takes its clock's external budget, like the ports of
# that clock, and the clocks, resets and test controls are driven alike.
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_in[12]"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_out[12]"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Scan is stitched after placement at both levels, so the synthesized
# netlists have none.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops after the floorplan and stitched by location after global placement, and the partitions' chains are joined in series; the RTL ties scan_out low"

# Clock-domain crossings of the top (Specification, Clocks, resets and test).
# Each partition synchronizes its own resets, and its own sign-off lists the
# crossings inside it.
[[crossing]]
scheme = "synchroniser"
from = ["core_able", "u_ring_node.ack_toggle", "u_ring_node.req_toggle"]
reason = "two-stage synchronizers: core_able is a level, the toggles are the ring access handshake"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the top's core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "the top's ring reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_hold", "u_ring_node.addr_hold"]
to = ["u_ring_node.access_write", "u_ring_node.access_addr"]
reason = "the ring-side access is held before req_toggle changes and taken into the core domain on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_rdata"]
to = ["u_ring_node.posted_data"]
reason = "read data is held in the core domain before ack_toggle changes and taken into the ring domain on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_mac_n", "rst_ring_n"]
to = ["u_feed*.rst_core_n", "u_feed*.rst_mac_n", "u_feed*.rst_ring_n"]
reason = "each partition takes the raw resets into its own reset synchronizers, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_feed0.scan_in"]
reason = "in functional mode scan_en holds every scan flop on its functional input, so scan_in reaches no register; equivalence with scan_en held at 0 covers it"

[[crossing]]
scheme = "other"
from = ["rst_ring_n"]
reason = "reset assertion is asynchronous at each synchronizer and reaches the domain's synchronous resets through its last stage, which then stays low for at least two more edges, so a register that samples the assertion late settles into reset on the next edge; release is synchronous"

# The grid's feed points ([power]) are written here by
# flow/mdd_cluster/power_sources.py from rev_b's final DEF, at the layout
# stage.
