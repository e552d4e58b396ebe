# Cluster top level, from the specification.
kind = "block"
kit = "asap7"
cells = 28000                    # twice the estimate of 14,000

[limits]
ir_drop_pct = 1.5                # the top's share of 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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

# Record links and credits to the abutting order-book block
[[timing.port]]
name = "rec*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Time bus
[[timing.port]]
name = "time_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Ingress from the SerDes at the die edge
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "die_area_um2"                # near-square: two rows of four partitions, channels of at most 12 um (299,560 um2 at RTL freeze)
max = 300000
