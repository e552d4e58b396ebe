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
