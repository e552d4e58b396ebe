include = "signoff/mdd_cluster.limits.toml"
design = "designs/mdd_cluster.json"

[files]
synth = "build/mdd_cluster/synth/mdd_cluster.v"
def = "build/mdd_cluster/final/mdd_cluster.def"
gds = "build/mdd_cluster/final/mdd_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdd_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdd_cluster.shift.sdc"]

# The hardened partition, by the views of its own flow
[[macro]]
name = "mdd_decoder"
lef = "build/mdd_cluster/views/mdd_decoder.lef"
gds = "build/mdd_decoder/final/mdd_decoder.gds"
lib = { slow = "build/mdd_cluster/views/mdd_decoder_slow.lib", fast = "build/mdd_cluster/views/mdd_decoder_fast.lib", typical = "build/mdd_cluster/views/mdd_decoder_typical.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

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
