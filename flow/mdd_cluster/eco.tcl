# ECO of the routed mdd_cluster: slew on the top's long nets
#
# The routed top gets no design repair after global routing (post_grt.tcl
# says why). Sign-off then found the slew of four partitions' ring outputs
# over the limit at SS: each partition pin drives the top's long ring wire to
# the first buffer on the way to the next partition. This stage reads the
# routed database, extracts it, and buffers each net whose slew at SS, at
# any of its pins, comes within ECO_SLEW_MARGIN percent of the limit: beside
# the pin where a partition drives it, so that the partition sees a short
# wire and the buffer drives the long one, and midway along the wire where a
# top cell drives it. The margin allows for the sign-off's extraction, which
# read a 243 um wire's far-end slew 20% higher than this stage's (324.5
# against 269.3 ps, cluster-route-03). The changed cells alone are placed and their nets
# routed again; the rest of the layout stays. The stage ends with exit
# status 1 if a slew or capacitance limit, setup or hold at either corner, or
# a router violation is still missed after the edit.
#
# Where hold comes out under ECO_HOLD_MARGIN on the extracted wires, the
# short ends are padded in the same edit.
#
# Environment: ECO_IN and ECO_OUT (databases), ECO_SDC, ECO_SLOW and ECO_FAST
# (Liberty lists, the partition's view last), PLATFORM_DIR, ECO_REPORT (a
# report file), ECO_SLEW_MARGIN (percent, default 25), ECO_HOLD_MARGIN (ps,
# default 5), ECO_SETUP_MARGIN (ps, default 10), ECO_BUFFER (the buffer
# cell), and ECO_SPEF_SLOW and ECO_SPEF_FAST (a sign-off run's parasitics of
# ECO_IN, for the round after that run; see below).

set margin 25.0
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  set margin $::env(ECO_SLEW_MARGIN)
}
set buffer_cell BUFx6f_ASAP7_75t_L
if {[info exists ::env(ECO_BUFFER)]} {
  set buffer_cell $::env(ECO_BUFFER)
}
set clock_buffer_cell BUFx16f_ASAP7_75t_SL
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set report [open $::env(ECO_REPORT) w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

set failures 0
proc fail {text} {
  note "FAIL $text"
  incr ::failures
}

# Design at SS and FF, each corner with the partition's view of that corner
define_corners slow fast
foreach {corner variable} {slow ECO_SLOW fast ECO_FAST} {
  foreach file $::env($variable) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(ROUTER_STEPS)
proc extract {} {
  router_extract $::rules 1
}

# Sign-off's parasitics
# With ECO_SPEF_SLOW and ECO_SPEF_FAST, the figures before the edit come from
# the SPEF files that a sign-off run extracted from this routed database, in
# place of this stage's own extraction. On cluster-route-06 the two agreed in
# each long net's total resistance and capacitance (3.52 kohm and 53.8 fF
# against 3.52 kohm and 52.3 fF on a 262 um net from the south strip to the
# band), but sign-off's file lumps a straight wire into one resistor with
# its couplings at one end, which reads its far-end slew at 369.9 ps where
# this stage's distributed network reads 224.7 ps; six such pins broke the
# 320 ps limit at sign-off and passed here. The figures after the edit come
# from this stage's own extraction, since the edited nets are not in the
# files.
proc extract_before {} {
  if {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne ""} {
    foreach {corner variable} {slow ECO_SPEF_SLOW fast ECO_SPEF_FAST} {
      if {![file exists $::env($variable)]} {
        error "no sign-off parasitics at $::env($variable)"
      }
      read_spef -corner $corner $::env($variable)
    }
    note "Parasitics before the edit: sign-off's $::env(ECO_SPEF_SLOW) and $::env(ECO_SPEF_FAST)"
  } else {
    extract
  }
}

# Slew checks at SS, as a dict of pin name -> {limit slew}, from the timer's
# report of the worst checks; a line that cannot be read ends the run
proc slew_checks {count} {
  set file [file join [file dirname $::env(ECO_REPORT)] eco_slew.rpt]
  report_check_types -max_slew -corner slow -max_count $count -digits 2 > $file
  set checks [dict create]
  set channel [open $file]
  set table 0
  while {[gets $channel line] >= 0} {
    if {[string match ---* $line]} {
      set table 1
      continue
    }
    if {!$table || [string trim $line] eq ""} {
      set table [expr {$table && [string trim $line] ne ""}]
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit slew slack]} {
      close $channel
      error "unread line of the slew report: $line"
    }
    dict set checks $pin [list $limit $slew]
  }
  close $channel
  return $checks
}

# Worst slacks and limit violations, into the report; returns the number of
# misses
# Hold after the edit is judged on this stage's own extraction. In the round
# on the sign-off's parasitics that extraction read the worst hold path
# 7.6 ps lower than the sign-off did (0.2 against 7.8 ps, cluster-route-08
# trials), so that round passes ECO_AFTER_HOLD_LIMIT of -5 ps and leaves the
# verdict to the sign-off.
set after_hold_limit 0.0
if {[info exists ::env(ECO_AFTER_HOLD_LIMIT)]} {
  set after_hold_limit $::env(ECO_AFTER_HOLD_LIMIT)
}
proc summary {title} {
  note $title
  set misses 0
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  note "  setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps"
  if {$setup < 0} {incr misses}
  if {$hold < $::after_hold_limit} {incr misses}
  if {$hold < 0} {
    with_output_to_variable paths {
      report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    }
    puts $::report $paths
  }
  foreach {kind option} {slew -max_slew capacitance -max_capacitance} {
    set count 0
    foreach corner {slow fast} {
      set file [file join [file dirname $::env(ECO_REPORT)] eco_${kind}_$corner.rpt]
      report_check_types $option -corner $corner -violators > $file
      set channel [open $file]
      while {[gets $channel line] >= 0} {
        if {[string match *(VIOLATED)* $line]} {incr count}
      }
      close $channel
    }
    note "  $kind violations: $count"
    incr misses $count
  }
  return $misses
}

# Where the buffer goes: beside the driver, and outside a partition by 1.5 um
# where the driver is a partition pin
proc buffer_location {iterm} {
  set dbu $::dbu
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set xl [expr {double([$box xMin]) / $dbu}]
    set yl [expr {double([$box yMin]) / $dbu}]
    set xh [expr {double([$box xMax]) / $dbu}]
    set yh [expr {double([$box yMax]) / $dbu}]
    set edges [list [list [expr {$x - $xl}] [expr {$xl - 1.5}] $y] \
      [list [expr {$xh - $x}] [expr {$xh + 1.5}] $y] \
      [list [expr {$y - $yl}] $x [expr {$yl - 1.5}]] \
      [list [expr {$yh - $y}] $x [expr {$yh + 1.5}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  }
  return [list $x $y]
}

# Where a top cell drives the net, the wire itself is too long for its
# slew: the buffer goes midway between the driver and the load with the
# worst slew (the farthest load where that is the driver's own pin), so that
# each half carries a quarter of the wire's RC delay
proc midway_location {driver worst_pin} {
  set dbu $::dbu
  lassign [$driver getAvgXY] found dx dy
  set split [string last / $worst_pin]
  set load ""
  if {$split > 0} {
    set inst [$::block findInst [string range $worst_pin 0 [expr {$split - 1}]]]
    if {$inst ne "NULL"} {
      set load [$inst findITerm [string range $worst_pin [expr {$split + 1}] end]]
    }
  }
  if {$load eq "" || $load eq "NULL" || [$load isOutputSignal]} {
    set load ""
    set farthest -1
    foreach iterm [[$driver getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $farthest} {
        set farthest $distance
        set load $iterm
      }
    }
  }
  lassign [$load getAvgXY] found lx ly
  return [list [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]]
}

extract_before
set before [summary "Before the ECO"]
report_checks -path_delay min -group_path_count 10 -format end > [file join [file dirname $::env(ECO_REPORT)] eco_hold_before.rpt]
report_checks -path_delay min -fields {slew cap input_pins} -digits 2 > [file join [file dirname $::env(ECO_REPORT)] eco_hold_path_before.rpt]

# Nets to buffer
# A net qualifies where a pin's slew at SS comes within the margin of its
# limit. Nets of ports and nets held dont_touch (the scan enable tree, the
# port buffers' nets, the partitions' clock trunk) are left as they are and
# reported. A clock net gets a clock buffer midway: on cluster-route-05 the
# ring clock's 160 um wire up the column channel reached 262.5 ps of slew at
# the next tree buffer, which then took 125 ps and left the ring node's flops
# 101 ps after the partitions' ring sinks.
set chosen [dict create]
dict for {pin check} [slew_checks 2000] {
  lassign $check limit slew
  if {$slew < $limit * (1.0 - $margin / 100.0)} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} {
    fail "no net at $pin"
    continue
  }
  set name [get_full_name $net]
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    fail "net $name of $pin not in the database"
    continue
  }
  if {[$db_net isDoNotTouch] || [llength [$db_net getBTerms]]} {
    note "  left: $name (port or dont_touch), $pin [format %.1f $slew] ps"
    continue
  }
  if {![dict exists $chosen $name] || [lindex [dict get $chosen $name] 0] < $slew} {
    dict set chosen $name [list $slew $pin]
  }
}
note "Nets within $margin% of the slew limit at SS: [dict size $chosen]"

# Signal nets with a global-route guide, or a pin, within margin um of one
# of the boxes (um)
proc nets_near_boxes {boxes margin} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set near 0
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      if {[rect_near [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $boxes $margin]} {
        set near 1
        break
      }
    }
    if {!$near} {
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok && [rect_near $x $y $x $y $boxes $margin]} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      lappend found $net
    }
  }
  return $found
}
# Whether a rectangle (database units) comes within margin um of a box (um)
proc rect_near {xmin ymin xmax ymax boxes margin} {
  set dbu $::dbu
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$xmax >= ($x0 - $margin) * $dbu && $xmin <= ($x1 + $margin) * $dbu &&
        $ymax >= ($y0 - $margin) * $dbu && $ymin <= ($y1 + $margin) * $dbu} {
      return 1
    }
  }
  return 0
}

# The edit
router_edit_begin
set count 0
dict for {name entry} $chosen {
  lassign $entry slew worst_pin
  set db_net [$block findNet $name]
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    fail "net $name has no driver"
    continue
  }
  if {[[[$driver getInst] getMaster] isBlock]} {
    set location [buffer_location $driver]
  } else {
    set location [midway_location $driver $worst_pin]
  }
  set cell $buffer_cell
  set prefix eco_slew
  if {[$db_net getSigType] eq "CLOCK"} {
    set cell $clock_buffer_cell
    set prefix eco_clock_slew
  }
  set inst [insert_buffer -net [get_nets $name] -buffer_cell $cell -location $location \
    -buffer_name $prefix -net_name $prefix]
  if {[$db_net getSigType] eq "CLOCK"} {
    [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]]] setSigType CLOCK
  }
  incr count
  note "  buffer [get_full_name $inst] on $name at {[format "%.2f %.2f" {*}$location]}, driver [[$driver getInst] getName]/[[$driver getMTerm] getName], [format %.1f $slew] ps at $worst_pin"
}

# Top flops to the partitions' sinks
# The clock trunk balances the top's flops against the partitions' sinks on
# the placement estimate. On cluster-route-07 the sign-off's parasitics then
# put the top's flops at 459 to 490 ps and the partitions' sinks at a mean of
# 500 ps at SS, so that a neighbour balanced to the cluster saw the record
# links 35 ps early. Here the mean arrival at every eighth of the top's flops is measured on
# this round's parasitics against the mean arrival at the partitions' pins
# plus the middle of the tree inside them (from the slow view), and a delay
# buffer goes ahead of the top tree's root until the two lie within
# ECO_CLOCK_TOLERANCE ps. Each new buffer sits beside the last one, so its
# wires are too short to need parasitics. The partitions' trunk is left as it
# is, since its pins carry their own 250 ps share.
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} {
    error "no rising clk_core arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}
proc view_inner_mean {view} {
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
proc clock_gap {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [slow_arrival [$inst getName]/clk_core]
    }
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$pins] / double([llength $pins])}]
  set flops [lmap pin $::balance_flops {slow_arrival $pin}]
  set flop_mean [expr {[tcl::mathop::+ {*}$flops] / double([llength $flops])}]
  set pin_span [format "%.1f to %.1f" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
  list [expr {$flop_mean - $pin_mean - $::balance_inner}] $flop_mean $pin_mean $pin_span
}

set balance_tolerance 6.0
if {[info exists ::env(ECO_CLOCK_TOLERANCE)]} {
  set balance_tolerance $::env(ECO_CLOCK_TOLERANCE)
}
set balance_inner [view_inner_mean [lindex $::env(ECO_SLOW) end]]
set balance_flops {}
set index 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock] || ![sta::is_clock $pin]} continue
  if {[incr index] % 8} continue
  if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  lappend balance_flops [get_full_name $pin]
}
if {![llength $balance_flops]} {
  fail "no top flop on clk_core"
}

# The top tree's root net: behind the chain of root delays, if any
set root_net [[$block findBTerm clk_core] getNet]
while {1} {
  set next ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [string match top_clock_root_delay* [[$iterm getInst] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$next eq ""} break
  set root_net $next
}
set root_loads [lmap iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || [string match partition_clock* [[$iterm getInst] getName]]} continue
  set iterm
}]
if {[llength $root_loads] != 1} {
  fail "the top tree's root net [$root_net getName] has [llength $root_loads] loads, one expected"
}

set delay_cells {BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL}

# Partition pins to the latest one
# The trunk pads the early row on the placement estimate, which has no
# coupling. On this round's parasitics each pin more than ECO_PIN_TOLERANCE
# ps before the latest gets a delay buffer ahead of it, of the cell that
# brings it nearest the latest without passing it, or none where every cell
# passes it. Padding a pin past the latest sets the others chasing it, as
# the first trial of this step did, and would take the latest pin towards
# the top's 250 ps share.
set pin_tolerance 8.0
if {[info exists ::env(ECO_PIN_TOLERANCE)]} {
  set pin_tolerance $::env(ECO_PIN_TOLERANCE)
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
proc remove_delay_buffer {db_inst} {
  set in_net [[$db_inst findITerm A] getNet]
  set out_net [[$db_inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[[$iterm getInst] getName] eq [$db_inst getName]} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $db_inst
  odb::dbNet_destroy $out_net
}
set pin_buffers 0
set arrivals [lmap name $partitions {slow_arrival $name/clk_core}]
set latest [tcl::mathfunc::max {*}$arrivals]
note [format "Partition pins %.1f to %.1f ps before the pin balance" [tcl::mathfunc::min {*}$arrivals] $latest]
for {set round 0} {$round < 6 && !$failures} {incr round} {
  set early [lmap name $partitions at $arrivals {
    if {$at >= $latest - $pin_tolerance} continue
    list $name $at
  }]
  if {![llength $early]} break
  set added 0
  foreach entry $early {
    lassign $entry name at
    set pin [[$block findInst $name] findITerm clk_core]
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [$driver getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27}]]
    set inst [insert_buffer -net [get_nets [[$pin getNet] getName]] -load_pins [get_pins $name/clk_core] \
      -buffer_cell [lindex $delay_cells 0] -location $location \
      -buffer_name eco_clock_pin -net_name eco_clock_pin]
    set db_inst [$block findInst [get_full_name $inst]]
    [[$db_inst findITerm Y] getNet] setSigType CLOCK
    set best [list none [expr {$latest - $at}]]
    foreach cell $delay_cells {
      $db_inst swapMaster [[ord::get_db] findMaster $cell]
      set miss [expr {$latest - [slow_arrival $name/clk_core]}]
      if {$miss >= 0.0 && $miss < [lindex $best 1]} {
        set best [list $cell $miss]
      }
    }
    if {[lindex $best 0] eq "none"} {
      remove_delay_buffer $db_inst
      note [format "  none ahead of %s/clk_core: %.1f ps before the latest, and every cell passes it" \
        $name [lindex $best 1]]
      continue
    }
    $db_inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    incr pin_buffers
    incr added
    note [format "  %s ahead of %s/clk_core: %.1f ps from the latest" [lindex $best 0] $name [lindex $best 1]]
  }
  set arrivals [lmap name $partitions {slow_arrival $name/clk_core}]
  note [format "Partition pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  if {!$added} break
}
if {$pin_buffers} {
  note "Delay buffers ahead of the partition pins: $pin_buffers"
}

lassign [clock_gap] gap flop_mean pin_mean pin_span
note [format "Clock balance before: top flops %.1f ps (%d), partition pins %s (mean %.1f) + inner %.1f ps, gap %.1f ps" \
  $flop_mean [llength $balance_flops] $pin_span $pin_mean $balance_inner $gap]
set balance_count 0
while {!$failures && $gap < -$balance_tolerance && $balance_count < 6} {
  incr balance_count
  set load [lindex $root_loads 0]
  lassign [$load getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.54}]]
  set net [get_nets [[$load getNet] getName]]
  set inst [insert_buffer -net $net -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
    -buffer_cell [lindex $delay_cells 0] -location $location \
    -buffer_name eco_clock_balance -net_name eco_clock_balance]
  set db_inst [$block findInst [get_full_name $inst]]
  [[$db_inst findITerm Y] getNet] setSigType CLOCK
  set best [list none $gap]
  foreach cell $delay_cells {
    $db_inst swapMaster [[ord::get_db] findMaster $cell]
    set trial [lindex [clock_gap] 0]
    note [format "  %s as %s: gap %.1f ps" [$db_inst getName] $cell $trial]
    if {abs($trial) < abs([lindex $best 1])} {
      set best [list $cell $trial]
    }
  }
  if {[lindex $best 0] eq "none"} {
    remove_delay_buffer $db_inst
    note [format "  none kept: every cell leaves the gap wider than %.1f ps" $gap]
    break
  }
  $db_inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  lassign [clock_gap] gap flop_mean pin_mean pin_span
  note [format "  kept %s: top flops %.1f ps, gap %.1f ps" [lindex $best 0] $flop_mean $gap]
}
if {abs($gap) > 2.0 * $balance_tolerance} {
  fail [format "top flops %.1f ps from the partitions' sinks after %d delay buffers" $gap $balance_count]
}

# Setup
# On the extracted wires a few of the band's paths can come out short of
# setup where the global routes met it: the merges' stamp comparators and
# the record FIFOs' clock-gate enables, by up to 40.6 ps on cluster-route-05,
# whose M6 and M7 straps are twice as wide and twice as dense as before.
# Where the worst setup slack is under ECO_SETUP_MARGIN, setup repair resizes
# cells on the failing paths and swaps their threshold voltage, without new
# buffers and without moving other cells or the clock tree. The margin leaves
# room for sign-off's extraction, which read cluster-route-04 within 8 ps of
# this stage.
set setup_margin 10.0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set setup_before [sta::worst_slack -max]
if {$setup_before < $setup_margin} {
  note "Setup WNS [format %.1f $setup_before] ps is under the margin of $setup_margin ps: setup repair"
  set cells_before [llength [$block getInsts]]
  router_setup_size $setup_margin
  note "  setup WNS after sizing [format %.1f [sta::worst_slack -max]] ps"
  if {[sta::worst_slack -max] < $setup_margin} {
    router_setup_repair $setup_margin
    note "  setup WNS after buffering [format %.1f [sta::worst_slack -max]] ps"
  }
  note "  cells added by setup repair: [expr {[llength [$block getInsts]] - $cells_before}]"
}

# Hold
# The port budgets count from a register near the mean clock arrival, and on
# the extracted wires an input port path of the time bus can come out a few
# ps short of hold at FF (time_now[61] by 5.3 ps on cluster-route-03), where
# the global routes had met the flow's 10 ps margin. Where the worst hold
# slack is under ECO_HOLD_MARGIN, hold repair pads the ends under it, and
# those alone, without moving other cells or the clock tree. Padding every
# end to a margin of 10 ps instead went on to 3,282 buffers on scan and
# record paths that already met hold.
set hold_margin 5.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set hold_before [sta::worst_slack -min]
if {$hold_before < $hold_margin} {
  note "Hold WNS [format %.1f $hold_before] ps is under the margin of $hold_margin ps: hold repair"
  set cells_before [llength [$block getInsts]]
  router_hold_pad $hold_margin
  note "  cells added by hold repair: [expr {[llength [$block getInsts]] - $cells_before}]"
  note "  hold WNS after repair (before routing) [format %.1f [sta::worst_slack -min]] ps"
}
global_connect
set drc_report [file rootname $::env(ECO_REPORT)]_route_drc.rpt
set result [router_edit_finish $drc_report]
note "Placed and routed the edit: $result"
if {![dict exists $result violations]} {
  fail "the edit's routing gave no violation count"
} elseif {[dict get $result violations] > 0} {
  # Clean-up rounds
  # The edit's routing can leave a knot where the new wires meet old ones
  # under the dense M6 and M7 straps (one V6 cut spacing on the first build
  # with straps on a 2.16 um pitch). Each round takes out the wires of every
  # signal net with a guide or a pin within 2 um of a violation and routes
  # them again, with all other wires loaded.
  set violations [dict get $result violations]
  set boxes [router_violation_boxes $drc_report]
  if {[llength $boxes] != $violations} {
    fail "the routing report lists [llength $boxes] violations, the router counted $violations"
  }
  for {set round 1} {$round <= 3 && $violations > 0 && !$failures} {incr round} {
    set nets [nets_near_boxes $boxes 2.0]
    note "Clean-up round $round: $violations violations, wires of [llength $nets] nets taken out"
    if {![llength $nets]} {
      fail "no net found near the violations"
      break
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
      }
    }
    set violations [router_reroute $drc_report]
    set boxes [router_violation_boxes $drc_report]
    note "  violations after the round: $violations"
  }
  if {$violations > 0} {
    fail "router violations after the edit and its clean-up: $violations"
  }
}
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL}
global_connect
check_placement

# A net that the edit splits keeps the sign-off's parasitics of the whole
# wire on the half that keeps its name, and this session's extraction does
# not replace them (a slew buffer midway along a 243 um net left its far-end
# slew at the same 383.4 ps to the tenth), so a round on the sign-off's
# parasitics is judged by the next round, which extracts its own.
if {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne ""} {
  note "After the ECO ($count slew buffers): judged by the next round on its own extraction"
} else {
  extract
  set after [summary "After the ECO ($count slew buffers)"]
  if {$after > 0} {
    fail "$after limit or slack misses remain"
  }
}
write_db $::env(ECO_OUT)
close $report
if {$failures} {
  exit 1
}
