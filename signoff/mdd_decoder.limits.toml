# Decoder partition, from the specification.
kind = "block"
kit = "asap7"
cells = 52000                    # twice the estimate of 26,000

[limits]
ir_drop_pct = 1.0                # the partition's share of 2.5% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.853333             # 1.171875 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 2.56                 # 390.625 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[power]
macro_mw.fakeram_256x64 = 4.0        # dictionary bank
macro_mw.fakeram7_256x32 = 2.0       # descriptor copy
macro_mw.fakeregfile_128x64 = 3.0    # ingress buffer

[[goal]]
figure = "engine_cycles_per_message"   # one field per engine per cycle: 24 for 24-field messages
value = "bench_message_cycles * bench_engines"
max = 24.0

[[goal]]
figure = "die_area_um2"                # 1:2 outline at 50% utilization of cells and macros at the floorplan (31,407 um2 at RTL freeze)
max = 31500
