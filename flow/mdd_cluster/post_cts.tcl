# Repair of mdd_cluster after the clock tree

# Scan enable
# The functional constraints hold scan_en at 0, so repair sees a constant net
# and leaves the enable tree of the scan stitch alone. Its wires to the
# partitions and to the buffers of the split clock gates missed the slew limit
# by up to 2.4 ns at sign-off. The case analysis is lifted and the enable
# nets alone are left free, so that design repair buffers them like any other
# net. The constraints are read again further down.
# These are short nets in the band, routed on M2 to M4, so they are estimated
# with the platform's average layer, and repair keeps 30% of the slew limit
# in hand because no design repair follows on the global routes. On the M6
# and M7 estimate, 19 enable pins still missed the limit at sign-off.
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
set held {}
foreach net [$block getNets] {
  if {[string match scan_en* [$net getName]]} {
    $net setDoNotTouch 0
  } elseif {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
foreach net $held {
  $net setDoNotTouch 0
}
set_wire_rc -clock -layers {M6 M7}
set_wire_rc -signal -layers {M6 M7}
detailed_placement

# Partition clock pins
# The tree builder hangs two partitions on one leaf buffer between them, and
# on the global routes the north row's pins then saw 90 ps of slew. Each
# partition's clk_core pin gets a buffer of its own just outside its south
# edge.
set dbu [$block getDbUnitsPerMicron]
set partitions [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]
set delay_stages [dict create]
proc buffer_clock_pin {name cell suffix offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[[$block findInst $name] findITerm clk_core] getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins $name/clk_core] \
    -location [list [expr {double($x) / $dbu - $offset}] [expr {double($y) / $dbu - 2.5}]] \
    -buffer_name ${name}_$suffix -net_name ${name}_$suffix
}
foreach name $partitions {
  buffer_clock_pin $name BUFx16f_ASAP7_75t_SL clock 0.0
  dict set delay_stages $name 0
}
detailed_placement

# The tree builder also leaves the south row's pins 30 to 40 ps ahead of the
# north row's. The earliest pin gets one more small buffer ahead of it while
# it is over 14 ps ahead of the latest at SS on the placement estimate. A
# buffer adds about 15 ps here. With an aim of 8 ps the padded pin overtook
# the latest one, and every pin climbed in turn.
proc clock_pin_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} {
    error "no rising clk_core arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  set arrivals [lsort -real -index 1 [lmap name $partitions {list $name [clock_pin_arrival $name/clk_core]}]]
  lassign [lindex $arrivals 0] earliest first
  set last [lindex $arrivals end 1]
  if {$last - $first <= 14.0} break
  puts [format "%s clk_core %.1f ps, latest %.1f ps: one more delay buffer" $earliest $first $last]
  dict incr delay_stages $earliest
  buffer_clock_pin $earliest BUFx4f_ASAP7_75t_SL clock_delay [expr {0.6 * [dict get $delay_stages $earliest]}]
  detailed_placement
}
puts [format "Partition clk_core pins after %d delay buffers: %.1f to %.1f ps at SS" $round $first $last]

# Repair must keep these buffers as they stand.
foreach name $partitions {
  set_dont_touch [get_cells ${name}_clock*]
}

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Slack after repair
report_worst_slack -max
report_worst_slack -min
report_tns
