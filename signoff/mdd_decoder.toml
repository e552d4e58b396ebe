include = "signoff/mdd_decoder.limits.toml"
design = "designs/mdd_decoder.json"

[files]
synth = "build/mdd_decoder/synth/mdd_decoder.v"
def = "build/mdd_decoder/final/mdd_decoder.def"
gds = "build/mdd_decoder/final/mdd_decoder.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdd_decoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdd_decoder.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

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
