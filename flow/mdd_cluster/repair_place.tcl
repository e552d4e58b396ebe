# Setup repair of the placed top
# Design repair leaves the long top nets (resets, rx_tready, the merges'
# selects) as chains of small slew buffers. Setup repair rebuilds them
# against the constraints before detail placement legalizes the result.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
