# Clock trunk of the partitions' clk_core pins
#
# The tree builder balanced the top's flops against each partition's pin
# plus the tree inside the partition (270 to 313 ps at SS, from its view),
# and reached the north row's pins through a branch that it shared with the
# band: in cluster-route-03 the north pins came at 287 ps after the builder,
# padding then took all pins to 312 to 320 ps on the placement estimate, and
# the flat insertion to the partitions' flops reached 665 ps against 595.
#
# So pre_cts.tcl takes the partitions' clk_core pins off the clock net and
# the builder clocks the top's flops alone. Here the pins get a trunk of
# their own from the clock port: a root BUFx24 beside the port, a BUFx24
# hub for the south row beside it and two up the centre column channel to
# the row channel for the north row, from each hub a BUFx24 in each outer
# column channel that feeds the two partitions on either side, and a BUFx16f
# beside each south pin. The north pins hang on their feed net directly: with
# a BUFx16f beside them too they reached 248.3 ps at SS on the sign-off's
# parasitics, too close to the 250 ps share, and the buffer and its wire were
# 23 ps of that. The south pins are then padded to the north ones, one BUFx4f at a
# time, until all lie within 14 ps at SS on the placement estimate. Last,
# whichever side is early is padded at its root, so that the mean arrival at
# the partitions' pins plus the mean of the tree inside them meets the mean
# arrival at the top's flops within 10 ps.
#
# Needs: ::partition_clock_pins from pre_cts.tcl, the partition's slow view
# as the last entry of SLOW_LIB_FILES, and a built tree of clk_core.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set pin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set ::delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]

# Puts inst on the row and site nearest to x, y um and fixes it there.
# The legalizer then moves the cells around it, not the trunk: in the row
# channel, full of the long wires' repeaters, it had moved the north row's
# pin buffers by up to 66 um and made their pins 40 ps late.
proc fix_on_row {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set want_x [expr {round($x * $dbu)}]
  set want_y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$want_x < [$box xMin] || $want_x > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $want_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row under [$inst getName] at $x $y"
  }
  set box [$best getBBox]
  set site_width [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set column [expr {round(double($want_x - [$box xMin]) / $site_width)}]
  set last_column [expr {([$box xMax] - [$box xMin] - $width) / $site_width}]
  set column [expr {max(0, min($column, $last_column))}]

  # Fixed cells on that row, such as taps and the other trunk buffers
  set taken {}
  set row_y [$box yMin]
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ni {FIRM LOCKED COVER} || [[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] <= $row_y && [$other_box yMax] > $row_y} {
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
  }
  for {set step 0} {$step < 400} {incr step} {
    set try [expr {$column + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
    if {$try < 0 || $try > $last_column} continue
    set left [expr {[$box xMin] + $try * $site_width}]
    set right [expr {$left + $width}]
    set free 1
    foreach span $taken {
      if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} break
  }
  if {!$free} {
    error "no free site for [$inst getName] near $x $y"
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}

# A buffer fixed at x, y um, driven from net in; returns its output net
proc trunk_buffer {name master x y in} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in
  [$inst findITerm Y] connect $out
  fix_on_row $inst $x $y
  return $out
}

# A delay buffer put in front of the loads of net, beside its driver;
# returns the new net that drives those loads
proc delay_stage {name net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    } else {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "net [$net getName] has no loads to delay"
  }
  set inst [odb::dbInst_create $block $::delay_master $name]
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation $x [expr {$y + round(0.27 * $dbu)}]
  $inst setPlacementStatus PLACED
  return $out
}

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} {
    error "no rising clk_core arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Mean of the tree inside the partition at its clk_core pin, from the slow
# view: the middle entry of the min and max clock tree path tables
proc inner_mean {view} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk_core")} $text]
  if {$start < 0} {
    error "no clk_core pin in $view"
  }
  set values {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp -start $at {values\s*\(\s*"([^"]+)"} $text all row]} {
      error "no ${kind}_clock_tree_path at clk_core in $view"
    }
    set row [split [string map {" " ""} $row] ,]
    lappend values [lindex $row [expr {[llength $row] / 2}]]
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Floorplan: rows and the centre column channel
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set box [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set south {}
set north {}
set middle_y [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
foreach entry $::partition_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set bbox [$inst getBBox]
  set record [list [$inst getName] [expr {[$bbox xMin] / double($dbu)}] \
    [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] \
    [expr {[$bbox yMax] / double($dbu)}]]
  if {([lindex $record 3] + [lindex $record 4]) / 2.0 < $middle_y} {
    lappend south $record
  } else {
    lappend north $record
  }
}
set south [lsort -real -index 1 $south]
set north [lsort -real -index 1 $north]
if {[llength $south] != 4 || [llength $north] != 4} {
  error "expected four partitions in each row, found [llength $south] and [llength $north]"
}
set channel_x [expr {([lindex $south 1 2] + [lindex $south 2 1]) / 2.0 - 0.5}]
set row_channel_y [expr {([lindex $south 0 4] + [lindex $north 0 3]) / 2.0}]
set strip_y [expr {[lindex $south 0 3] / 2.0}]

# Trunk
# Each row is fed at the two outer column channels, each feed point driving
# the two partitions on either side of it.
set left_x [expr {([lindex $south 0 2] + [lindex $south 1 1]) / 2.0 - 0.5}]
set right_x [expr {([lindex $south 2 2] + [lindex $south 3 1]) / 2.0 - 0.5}]
set root_net [trunk_buffer partition_clock_root $buffer_master $port_x $strip_y $port_net]
set south_hub [trunk_buffer partition_clock_south $buffer_master [expr {$port_x - 2.0}] $strip_y $root_net]
set north_mid [trunk_buffer partition_clock_north1 $buffer_master $channel_x \
  [expr {$row_channel_y / 2.0}] $root_net]
set north_hub [trunk_buffer partition_clock_north2 $buffer_master $channel_x \
  [expr {$row_channel_y - 2.0}] $north_mid]
set feeds [list \
  [list [lrange $south 0 1] [trunk_buffer partition_clock_south_w $buffer_master $left_x $strip_y $south_hub]] \
  [list [lrange $south 2 3] [trunk_buffer partition_clock_south_e $buffer_master $right_x $strip_y $south_hub]] \
  [list [lrange $north 0 1] [trunk_buffer partition_clock_north_w $buffer_master $left_x [expr {$row_channel_y - 2.0}] $north_hub]] \
  [list [lrange $north 2 3] [trunk_buffer partition_clock_north_e $buffer_master $right_x [expr {$row_channel_y - 2.0}] $north_hub]]]
# Trunk wires
# The row channel carries the long wires of the top, and on cluster-route-07
# the north row's horizontal trunk net took 38 fF of coupling there against
# 16 fF for the same wire in the south strip, which made it 11 ps slower on
# the sign-off's parasitics than on the flow's extraction, whose estimate
# has no coupling. Three times the spacing on M6 and M7 keeps the neighbours
# away. The router tapered a double width back to the default on every M6
# and M7 segment, so the width stays as it is.
create_ndr -name partition_trunk -spacing {M6:M7 *3}
foreach net [list $root_net $south_hub $north_mid $north_hub] {
  assign_ndr -ndr partition_trunk -net [$net getName]
}

foreach feed $feeds {
  lassign $feed records net
  assign_ndr -ndr partition_trunk -net [$net getName]
  foreach record $records {
    set name [lindex $record 0]
    set iterm [[$block findInst $name] findITerm clk_core]
    if {[lsearch -exact -index 0 $north $name] >= 0} {
      $iterm connect $net
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set out [trunk_buffer ${name}_clock $pin_master [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu - 2.5}] $net]
    $iterm connect $out
  }
}
detailed_placement

# Pins within 14 ps of each other
set partitions [lmap record [concat $south $north] {lindex $record 0}]
set stages [dict create]
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  set arrivals [lsort -real -index 1 [lmap name $partitions {list $name [clock_arrival $name/clk_core]}]]
  lassign [lindex $arrivals 0] earliest first
  set last [lindex $arrivals end 1]
  if {$last - $first <= 14.0} break
  puts [format "%s clk_core %.1f ps, latest %.1f ps: one more delay buffer" $earliest $first $last]
  dict incr stages $earliest
  set net [[[$block findInst $earliest] findITerm clk_core] getNet]
  delay_stage ${earliest}_clock_delay[dict get $stages $earliest] $net
  detailed_placement
}
puts [format "Partition clk_core pins after %d delay buffers: %.1f to %.1f ps at SS" $round $first $last]

# Top flops against the partitions' sinks
set inner [inner_mean [lindex $::env(SLOW_LIB_FILES) end]]
set flop_pins {}
set index 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} continue
  if {[incr index] % 16} continue
  if {![sta::is_clock $pin]} continue
  lappend flop_pins [get_full_name $pin]
}
set top_root_stages 0
set trunk_stages 0
for {set round 0} {$round < 30} {incr round} {
  estimate_parasitics -placement
  set pins [lmap name $partitions {clock_arrival $name/clk_core}]
  set pin_mean [expr {[tcl::mathop::+ {*}$pins] / double([llength $pins])}]
  set flops {}
  foreach pin $flop_pins {
    if {[catch {lappend flops [clock_arrival $pin]}]} continue
  }
  if {![llength $flops]} {
    error "no clk_core arrival at the top's flops"
  }
  set flop_mean [expr {[tcl::mathop::+ {*}$flops] / double([llength $flops])}]
  set gap [expr {$flop_mean - ($pin_mean + $inner)}]
  puts [format "Top flops %.1f ps (%d sampled), partition pins %.1f + inner %.1f ps: gap %.1f ps" \
    $flop_mean [llength $flops] $pin_mean $inner $gap]
  if {abs($gap) <= 10.0} break
  if {$gap > 0} {
    incr trunk_stages
    delay_stage partition_clock_root_delay$trunk_stages $root_net
  } else {
    incr top_root_stages
    set root_load [lmap iterm [$port_net getITerms] {
      if {[string match partition_clock* [[$iterm getInst] getName]]} continue
      set iterm
    }]
    # The builder's root buffer alone goes behind the delay
    set inst [odb::dbInst_create $block $::delay_master top_clock_root_delay$top_root_stages]
    set out [odb::dbNet_create $block top_clock_root_delay${top_root_stages}_out]
    $out setSigType CLOCK
    foreach iterm $root_load {
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $out
    lassign [[lindex $root_load 0] getAvgXY] found x y
    $inst setLocation $x [expr {$y + round(0.54 * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}
puts [format "Clock balance: %d delay buffers on the partitions' trunk, %d at the top tree's root, gap %.1f ps" \
  $trunk_stages $top_root_stages $gap]
set_dont_touch [get_cells {partition_clock* top_clock_root_delay* *_clock *_clock_delay*}]
