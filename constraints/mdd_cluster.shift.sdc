# mdd_cluster, scan shift mode (times in ps, capacitance in fF)

# Clocks
# Scan shifts at up to 100 MHz, so every clock runs at 10 ns.
set shift_period 10000.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_mac -period $shift_period [get_ports clk_mac]
create_clock -name clk_ring -period $shift_period [get_ports clk_ring]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# test_mode high passes the reset inputs straight through the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
# The SRAMs sit inside the partitions, whose views carry their own macro derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers. Every
# port takes the shift budget of 4 ns on the clock of its registers.
source /opt/signoff/sdc.tcl
set shift_budget 4000

# Chains 0 to 7, 10 and 11, records, credits and time (clk_core)
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[10] scan_in[11] rec0_credit rec1_credit time_now[*]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[10] scan_out[11] rec0_valid rec0_data[*] rec1_valid rec1_data[*]}]
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Chain 8 and the ingress (clk_mac)
# As in functional mode, these ports count from the clock at the clk_mac pin
# of the partition that they enter or leave once the tree is built, because
# the top has no clk_mac register for at_mean_arrival to find.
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
  if {$feed == 0} {
    lappend names "scan_in\[8\]"
  }
  set mac_inputs [get_ports $names]
  set_input_delay {*}$mac_outside -max $shift_budget $mac_inputs
  set_input_delay {*}$mac_outside -min 0 $mac_inputs
  set mac_outputs [get_ports "rx_tready\[$feed\]"]
  if {$feed == 7} {
    lappend mac_outputs {*}[get_ports {scan_out[8]}]
  }
  set_output_delay {*}$mac_outside -max $shift_budget $mac_outputs
  set_output_delay {*}$mac_outside -min 0 $mac_outputs
}

# Chains 9 and 12 and the register ring (clk_ring)
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {scan_in[9] scan_in[12] ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {scan_out[9] scan_out[12] ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max $shift_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $shift_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# Each reset port starts at its own clock, with no delay. Unclocked, the
# ports would leave the partitions' reset pins and the registers behind the
# bypassed synchronizers (core_able among them) as unconstrained endpoints.
# The bound below ignores the launch clock.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_mac [get_ports rst_mac_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]

# With test_mode high the resets reach every register directly. They stay
# asynchronous to the shift clocks and are bounded to one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_core_n rst_mac_n rst_ring_n}]
# Hold is meaningless on an asynchronous input.
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n rst_ring_n}]

# Clock domain crossings
# Chains never cross domains, but the shift clocks stay asynchronous to each
# other. The ring node's crossing is bounded by one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Same bound, clk_core into clk_ring.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold between asynchronous clocks has no common edge to check against.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold between asynchronous clocks, from clk_ring.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
