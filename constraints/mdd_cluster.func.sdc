# mdd_cluster, functional mode (times in ps, capacitance in fF)

# Clocks
set core_period 853.333
set mac_period 2560.0
set ring_period 10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mac -period $mac_period [get_ports clk_mac]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Both test controls are low in functional operation (Interface, Cluster ports).
set_case_analysis 0 [get_ports scan_en]
# test_mode low selects the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
# The SRAMs sit inside the partitions, whose slow and fast views carry their
# own 10% macro derate, so the top has no typical-only view to derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {rec0_valid rec0_data[*] rec1_valid rec1_data[*]}]
set_load 10 [get_ports {rx_tready[*] ring_out_data[*] ring_out_frame scan_out[*]}]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# Ingress (clk_mac, south)
# The ingress registers sit inside the partitions, and the top has no clk_mac
# register of its own, so at_mean_arrival finds no sink and leaves the clock
# ideal. Once the tree is built, each feed's ports therefore count from the
# clock at its own partition's clk_mac pin. Counted from the ideal clock, the
# MAC's data would have to wait out the top's whole tree for hold.
# In flat timing across both levels the partition is a hierarchical cell,
# whose pin can be no reference, and its own registers are visible: the mean
# arrival at those registers serves instead.
proc partition_mac_clock {feed} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock clk_mac]
  }
  if {[get_property [get_cells u_feed$feed] is_hierarchical]} {
    return [at_mean_arrival clk_mac]
  }
  return [list -clock clk_mac -reference_pin [get_pins u_feed$feed/clk_mac]]
}
foreach feed {0 1 2 3 4 5 6 7} {
  set mac_outside [partition_mac_clock $feed]
  set names [list "rx_tvalid\[$feed\]" "rx_tlast\[$feed\]" "rx_tuser\[$feed\]"]
  for {set bit [expr {64 * $feed}]} {$bit < 64 * ($feed + 1)} {incr bit} {
    lappend names "rx_tdata\[$bit\]"
  }
  for {set bit [expr {8 * $feed}]} {$bit < 8 * ($feed + 1)} {incr bit} {
    lappend names "rx_tkeep\[$bit\]"
  }
  set ingress_inputs [get_ports $names]
  set_input_delay {*}$mac_outside -max 1200 $ingress_inputs
  set_input_delay {*}$mac_outside -min 0 $ingress_inputs
  set_output_delay {*}$mac_outside -max 1200 [get_ports "rx_tready\[$feed\]"]
  set_output_delay {*}$mac_outside -min 0 [get_ports "rx_tready\[$feed\]"]
}

# Hold allowances of the clk_core ports
# Neighbours launch and capture at the cluster's insertion figure, the mean
# arrival at every sink, partitions included. The top's flops are balanced
# to it within a few ps at SS, but the two trees scale differently between
# corners, and at FF the top's flops lie up to 17 ps after it (trials of
# cluster-route-08). Seen from the top alone, where the reference is the
# mean of the top's own flops, an input may therefore change 20 ps before
# the reference edge, and an output must hold 10 ps past it. Flat timing
# sees the real reference and sets both allowances to 0.
if {![info exists ::core_input_hold_allowance]} {
  set ::core_input_hold_allowance 20
}
if {![info exists ::core_output_hold_allowance]} {
  set ::core_output_hold_allowance 10
}

# Time bus (clk_core, east)
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 400 [get_ports {time_now[*]}]
set_input_delay {*}$core_outside -min [expr {-$::core_input_hold_allowance}] [get_ports {time_now[*]}]

# Record links and credits (clk_core, north)
set link_outputs [get_ports {rec0_valid rec0_data[*] rec1_valid rec1_data[*]}]
set_input_delay {*}$core_outside -max 300 [get_ports {rec0_credit rec1_credit}]
set_input_delay {*}$core_outside -min [expr {-$::core_input_hold_allowance}] [get_ports {rec0_credit rec1_credit}]
set_output_delay {*}$core_outside -max 300 $link_outputs
set_output_delay {*}$core_outside -min [expr {-$::core_output_hold_allowance}] $link_outputs

# Register ring (clk_ring, east)
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# Scan ports
# They carry no data in functional mode. Each takes the budget of the
# interface on its chain's clock, so that no port is left unconstrained.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[10] scan_out[11]}]
set_input_delay {*}$core_outside -max 300 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 300 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
# Chain 8 enters at u_feed0 and leaves at u_feed7.
set_input_delay {*}[partition_mac_clock 0] -max 1200 [get_ports {scan_in[8]}]
set_input_delay {*}[partition_mac_clock 0] -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}[partition_mac_clock 7] -max 1200 [get_ports {scan_out[8]}]
set_output_delay {*}[partition_mac_clock 7] -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[9] scan_in[12]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[9] scan_in[12]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[9] scan_out[12]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[9] scan_out[12]}]

# Scan hops in functional mode
# With scan_en low every scan flop takes its functional input, so nothing
# that enters a partition's scan_in pin reaches a functional output or
# register. The equivalence check of the placed partition against its RTL
# with scan_en held at 0 (scan_out left out of both) proves this. The hops
# of chains 0 to 7 and 9, from the scan ports through all eight partitions,
# are therefore bounded only by the shift period in this mode. Chain 8 keeps
# its clk_mac period, because it is the only path of that clock at the top.
# Chains 10 to 12 run through the top's own flops, which no such check
# covers, so they keep the core period.
set shift_period 10000.0
set partition_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]
set partition_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9]}]
set_max_delay -ignore_clock_latency $shift_period -from $partition_chain_in
set_max_delay -ignore_clock_latency $shift_period -to [get_pins {u_feed*/scan_in[0] u_feed*/scan_in[1] u_feed*/scan_in[2] u_feed*/scan_in[3] u_feed*/scan_in[4] u_feed*/scan_in[5] u_feed*/scan_in[6] u_feed*/scan_in[7] u_feed*/scan_in[9]}]
set_max_delay -ignore_clock_latency $shift_period -through [get_pins {u_feed*/scan_out[0] u_feed*/scan_out[1] u_feed*/scan_out[2] u_feed*/scan_out[3] u_feed*/scan_out[4] u_feed*/scan_out[5] u_feed*/scan_out[6] u_feed*/scan_out[7] u_feed*/scan_out[9]}]
set_max_delay -ignore_clock_latency $shift_period -to $partition_chain_out

# Resets
# Each reset port starts at its own clock, with no delay. Unclocked, the
# ports would leave the partitions' reset pins as unconstrained endpoints,
# because those pins hold setup checks against a clock. The bounds below
# ignore the launch clock.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_mac [get_ports rst_mac_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]

# Assertion is asynchronous and only has to reach every synchronizer, in the
# partitions and in the top, before the reset is released, which takes at
# least two edges of the clock that it clears. The top therefore bounds its
# share to one clk_mac period, from the reset ports to the partitions' reset
# pins (whose views carry the partition's own bound as a setup time) and to
# its own synchronizers and the logic behind them.
# The release takes the same paths. This bound and the partition's own set how
# far a partition's core reset can end after the top's, and the top's credit
# hold-off is sized on their sum (Specification, Core reset release), so
# neither may grow without that hold-off.
set reset_ports [get_ports {rst_core_n rst_mac_n rst_ring_n}]
set_max_delay -ignore_clock_latency $mac_period -from $reset_ports
# rx_tready falls combinationally through the partition when rst_core_n or
# rst_mac_n asserts. The timer adds the MAC's output delay of 1200 ps to this
# bound, so the cluster's path gets 1360 ps and rx_tready is low at the MAC's
# first edge that comes a full period after the assertion.
set_max_delay -ignore_clock_latency $mac_period -from [get_ports {rst_core_n rst_mac_n}] -to [get_ports {rx_tready[*]}]
# Hold is meaningless on an asynchronous input.
set_false_path -hold -from $reset_ports

# Clock domain crossings
# At the top only the cluster's ring node crosses, by a request and
# acknowledge toggle pair with held data. Each direction is bounded by one
# core period, so the held data settles before the toggle is sampled.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Acknowledge and read data back into clk_ring, bounded alike.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold between asynchronous clocks has no common edge to check against.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold between asynchronous clocks, from clk_ring.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
