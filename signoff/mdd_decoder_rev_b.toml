include = ["signoff/mdd_decoder.limits.toml", "$frozen_table"]
design = "designs/mdd_decoder_rev_b.json"

# The [frozen] table names the cells that the ECO removed, so the ECO stage
# writes it (scripts/frozen_table.py). The function checks, which run before
# any layout, read an empty table in its place.
[vars]
frozen_table = "build/mdd_decoder_rev_b/frozen.toml"

# The layout is written by rev_b's ECO on rev_a's routed partition, and the
# netlist that it must equal is rev_b's RTL synthesized afresh (make synth-rev_b)
[files]
synth = "build/rev_b/synth/mdd_decoder.v"
def = "build/mdd_decoder_rev_b/final/mdd_decoder.def"
gds = "build/mdd_decoder_rev_b/final/mdd_decoder.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdd_decoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdd_decoder.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/rev_b/tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/rev_b/tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/rev_b/tb/macros/fakeregfile_128x64.v"]

# Port budgets of the partition: 60% of the port clock's period lies outside
# (Specification, Port budgets). The locked limits hold the clocks only.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 1.536]
output_ns = [0.0, 1.536]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 1.536]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 1.536]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_in[9]"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out[9]"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.512]
output_ns = [0.0, 0.512]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Scan is stitched after placement, so the synthesized netlist has none.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL ties scan_out low"

# Clock-domain crossings (Specification, Clocks, resets and test)
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "u_ingress.u_read.done_gray", "u_ingress.u_read.free_gray", "u_ingress.u_read.queue_read_gray", "u_ingress.u_write.queue_write_gray", "u_ingress.u_write.start_toggle", "u_ring_node.ack_toggle", "u_ring_node.req_toggle", "u_mac_core_reset.stage2"]
reason = "two-stage synchronizers: core_ready is a level, the ingress pointers are Gray coded, the toggles are handshakes, and the MAC-side copy of the core reset is taken into the core domain to hold the ingress crossing clear"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_mac_core_reset.stage1", "u_mac_core_reset.stage2"]
reason = "the core reset is synchronized into the core and MAC domains"

[[crossing]]
scheme = "reset"
from = ["rst_mac_n"]
to = ["u_mac_reset.stage1", "u_mac_reset.stage2"]
reason = "MAC reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "ring reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_write.queue_word", "u_ingress.u_write.queue_status", "u_ingress.u_write.queue_bytes"]
to = ["u_ingress.u_read.pkt_word", "u_ingress.u_read.pkt_status", "u_ingress.u_read.pkt_bytes"]
reason = "packet queue entries are written before the Gray write pointer that announces them and read only once the synchronized pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_hold", "u_ring_node.wdata_hold", "u_ring_node.addr_hold"]
to = ["u_ring_node.access_write", "u_ring_node.access_wdata", "u_ring_node.access_addr"]
reason = "the ring-side access is held before req_toggle changes and taken into the core domain on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_rdata"]
to = ["u_ring_node.posted_data"]
reason = "read data is held in the core domain before ack_toggle changes and taken into the ring domain on the synchronized toggle"

# A reset synchronizer's output falls at any instant in the cycle. The only
# registers that take one as data, rather than as a synchronous reset to a
# constant, are the write side's two copies below, which come first.
[[crossing]]
scheme = "other"
from = ["rst_mac_n", "rst_core_n"]
to = ["u_ingress.u_write.mac_reset_copy_n", "u_ingress.u_write.mac_core_reset_copy_n"]
reason = "each copy is the one register of the MAC domain that samples its reset synchronizer's output as data; every register of a one-time event on that reset (the drop record with its pointer, Gray pointer and queue entry, packet_open and discard, the buffer write) reads the copy alone, so all of them see the assertion at the same edge, and a copy that catches it one edge late moves the whole event one cycle later while the output stays low for at least two more edges"

[[crossing]]
scheme = "other"
from = ["rst_mac_n"]
to = ["u_ingress.u_write.beat_valid", "u_ingress.u_write.ready_q"]
reason = "reset assertion is asynchronous at each synchronizer and reaches the domain's synchronous resets through its last stage, which then stays low for at least two more edges; every register named here takes a constant while its reset is asserted, so one that samples the assertion late settles into reset on the next edge; release is synchronous"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["core_ready", "g_engine*", "u_ingress.*", "u_order.*", "u_prefix.*", "u_regs.*", "u_ring_node.*", "u_xbar.*"]
reason = "reset assertion is asynchronous at each synchronizer and reaches the domain's synchronous resets through its last stage, which then stays low for at least two more edges; every register named here takes a constant while its reset is asserted, so one that samples the assertion late settles into reset on the next edge; release is synchronous"

[[crossing]]
scheme = "other"
from = ["rst_ring_n"]
to = ["u_ring_node.*"]
reason = "reset assertion is asynchronous at each synchronizer and reaches the domain's synchronous resets through its last stage, which then stays low for at least two more edges; every register named here takes a constant while its reset is asserted, so one that samples the assertion late settles into reset on the next edge; release is synchronous"
