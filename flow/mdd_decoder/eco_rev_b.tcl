# rev_b ECO of the routed decoder partition: oldest-first bank arbiters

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

# Design at SS and FF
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

# Worst slack of one corner, read from the timer's report
proc corner_slack {corner delay {through {}}} {
  set file [file join [file dirname $::env(ECO_REPORT)] eco_${delay}_$corner.rpt]
  if {[llength $through]} {
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 1 -through $through > $file
  } else {
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 1 > $file
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set worst ""
  foreach {match slack} [regexp -all -inline {\s(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no slack in the $delay report at $corner"
  }
  return $worst
}

proc summary {title} {
  router_extract $::rules 1
  set setup [corner_slack slow max]
  set hold_fast [corner_slack fast min]
  set hold_slow [corner_slack slow min]
  note "$title: setup WNS at SS $setup ps, hold WNS at FF $hold_fast ps (at SS $hold_slow ps)"
  set paths [file join [file dirname $::env(ECO_REPORT)] "eco_paths_[string map {{ } _} $title].rpt"]
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -group_path_count 3 > $paths
  report_checks -path_delay min -corner fast -fields {slew cap fanout} -group_path_count 3 >> $paths
  return [list $setup $hold_fast $hold_slow]
}

summary "rev_a as routed"

# Routing layers and their adjustment, as the partition's flow has them
set_routing_layers -signal M2-M5
set_routing_layers -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Edit procedures for the generated edits
# Every net that gains or loses a pin is noted, so that its wires are taken
# out and routed again. Removed cells leave their places for the seed of
# the new ones.
set touched [dict create]
set removed_boxes {}
set new_cells {}
set rewired_cells {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# A pin comes off a dont_touch net (the scan_en tree) only with the flag
# lifted for the moment
proc release {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  touch $net
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $keep
}
proc eco_remove {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to remove"
  }
  set box [$inst getBBox]
  lappend ::removed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      release $iterm
    }
  }
  odb::dbInst_destroy $inst
}
proc eco_create {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  lappend ::new_cells $inst
}
proc eco_rewire {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no spare $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      release $iterm
    }
  }
  lappend ::rewired_cells $inst
}
proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  release $iterm
  $iterm connect $net
  touch $net
}
proc eco_drop_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "eco: net $name still has pins"
  }
  dict unset ::touched $name
  odb::dbNet_destroy $net
}

global_route -start_incremental

source $::env(ECO_EDITS)
global_connect
note "Edit: [llength $removed_boxes] cells removed, [llength $new_cells] added,\
  [llength $rewired_cells] spares rewired, [dict size $touched] nets touched"

# Region of the removed cells
set window [lindex $removed_boxes 0]
foreach box $removed_boxes {
  lassign $window x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  set window [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
}

# Seed of each new cell
# Each new cell starts at the mean place of the cells on its nets, the new
# ones included, so that detailed placement puts it in the nearest free
# site. The first round starts them all at the centre of the removed cells.
# The buffers on the head and request-slot registers start at the register.
set centre_x [expr {([lindex $window 0] + [lindex $window 2]) / 2}]
set centre_y [expr {([lindex $window 1] + [lindex $window 3]) / 2}]
foreach inst $new_cells {
  $inst setLocation $centre_x $centre_y
}
for {set round 0} {$round < 5} {incr round} {
  foreach inst $new_cells {
    # The register taps stay beside their register
    if {[string match eco_rev_b_tap_* [$inst getName]]} {
      foreach other [[[$inst findITerm A] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          $inst setLocation {*}[[$other getInst] getLocation]
        }
      }
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# Free sites for new cells: the filler and decap cells that meet one of the
# windows (database units) go, and their kinds are noted for the fill
set filler_masters [dict create]
proc clear_fillers {windows} {
  set count 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
    set box [$inst getBBox]
    foreach area $windows {
      lassign $area wx0 wy0 wx1 wy1
      if {[$box xMax] >= $wx0 && [$box xMin] <= $wx1 && [$box yMax] >= $wy0 && [$box yMin] <= $wy1} {
        dict set ::filler_masters $master 1
        odb::dbInst_destroy $inst
        incr count
        break
      }
    }
  }
  return $count
}

# Windows of margin (database units) round each cell
proc windows_of {cells margin} {
  set windows {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
  }
  return $windows
}

# Every cell but the given ones is LOCKED while detailed placement runs, so
# that only those move, and gets its own status back after; returns the
# number of other cells that moved
proc place_cells {cells} {
  set status [dict create]
  foreach inst [$::block getInsts] {
    dict set status [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
    dict unset status [$inst getName]
  }
  dict for {name entry} $status {
    if {[lindex $entry 0] eq "PLACED"} {
      [$::block findInst $name] setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {20 10}
  set moved 0
  dict for {name entry} $status {
    set inst [$::block findInst $name]
    if {[lindex $entry 0] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
    if {[$inst getLocation] ne [lrange $entry 1 2]} {
      incr moved
    }
  }
  check_placement
  return $moved
}

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Routing of the touched nets, inside an incremental session of the global
# router. The detailed router can stop on a pin without access point
# (DRT-1231) on a net that the edit did not touch. The nets of such pins get
# their wires taken out too, and the route runs again.
proc route_touched {title} {
  note "$title: wires taken out [destroy_wires [dict keys $::touched]]"
  set clock_nets {}
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_nets $name
    }
  }
  if {[llength $clock_nets]} {
    note "  clock leaf nets routed again, for the sinks they lost: [lsort $clock_nets]"
  }
  global_route -end_incremental
  set drc_report [file rootname $::env(ECO_REPORT)]_route_drc.rpt
  set violations ""
  for {set attempt 1} {$attempt <= 4 && $violations eq ""} {incr attempt} {
    if {[catch {set violations [router_reroute $drc_report]} message]} {
      note "  detailed route, attempt $attempt, stopped: [string range $message 0 300]"
      set nets {}
      foreach {match pin} [regexp -all -inline {DRT-1231[^\n]*?(\S+/\S+)} $message] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {$net ne ""} {
          lappend nets [get_full_name $net]
        }
      }
      if {![llength $nets]} {
        fail "detailed route stopped on something other than a pin without access"
        break
      }
      note "  wires of [llength $nets] more nets taken out: [destroy_wires $nets]"
    }
  }
  if {$violations eq ""} {
    fail "detailed route did not finish"
    return
  }
  note "  router violations: $violations"
  if {$violations > 0} {
    fail "router violations: $violations"
  }
  set open 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] in {NULL {}}} {
      incr open
    }
  }
  if {$open} {
    fail "$open touched nets left without wires"
  }
}

# Worst slack at SS and FF of the paths through some cells' outputs
proc slack_through {cells} {
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set pins [get_pins $pins]
  return [list [corner_slack slow max $pins] [corner_slack fast min $pins]]
}

# Placement and routing of the edit
# The filler and decap cells within 10 um of the removed cells, and within
# 4 um of each new cell's seed, go. The same kinds fill the gaps again after
# routing.
set margin [expr {10 * $dbu}]
lassign $window x0 y0 x1 y1
set windows [concat [list [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
  [expr {$y1 + $margin}]]] [windows_of $new_cells [expr {4 * $dbu}]]]
note "Filler and decap cells taken out for the new cells: [clear_fillers $windows]"
set moved [place_cells $new_cells]
note "Detailed placement: [llength $new_cells] new cells placed, $moved other cells moved"
route_touched "Routing of the edit"

lassign [summary "rev_b after the edit"] setup_after hold_after
lassign [slack_through [concat $new_cells $rewired_cells]] edit_setup edit_hold
note "Through the edit's cells: setup WNS at SS $edit_setup ps, hold WNS at FF $edit_hold ps"

# Hold on the new paths
# Where a path through the edit comes out under the margin at FF, its ends
# under the margin alone are padded, with no other cell moved. rev_a's own
# ends all meet the margin, so the padding stays on the edit's paths.
set hold_margin 5.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set hold_cells {}
if {$edit_hold < $hold_margin} {
  set touched [dict create]
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  global_route -start_incremental
  router_hold_pad $hold_margin
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend hold_cells $inst
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  note "Hold repair: [llength $hold_cells] buffers, fillers taken out\
    [clear_fillers [windows_of $hold_cells [expr {4 * $dbu}]]]"
  incr moved [place_cells $hold_cells]
  route_touched "Routing of the hold buffers"
  lassign [summary "rev_b after hold repair"] setup_after hold_after
  lassign [slack_through [concat $new_cells $rewired_cells $hold_cells]] edit_setup edit_hold
  note "Through the edit's cells: setup WNS at SS $edit_setup ps, hold WNS at FF $edit_hold ps"
}

# Fill
filler_placement [dict keys $filler_masters]
global_connect
check_placement

if {$edit_hold < $hold_margin} {
  fail "hold through the edit's cells at FF is $edit_hold ps, under the margin of $hold_margin ps"
}
if {$hold_after < 0} {
  fail "hold at FF misses by [expr {-$hold_after}] ps"
}
if {$setup_after < 0} {
  fail "setup at SS misses by [expr {-$setup_after}] ps"
}

# Scan chains, traced from each scan_out back to its scan_in
set chains [open $::env(ECO_SCAN_REPORT) w]
puts $chains [format "%-6s %-9s %7s  %s" chain clock flops "first / last"]
for {set chain 0} {$chain < 10} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {1} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      fail "scan chain $chain is open at net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      fail "scan chain $chain passes $master [$inst getName]"
      break
    }
  }
  set clock [expr {$chain < 8 ? "clk_core" : ($chain == 8 ? "clk_mac" : "clk_ring")}]
  puts $chains [format "%-6d %-9s %7d  %s / %s" $chain $clock [llength $flops] \
    [[lindex $flops end] getName] [[lindex $flops 0] getName]]
}
close $chains
note "Scan chains written to $::env(ECO_SCAN_REPORT)"

note "Figures: removed [llength $removed_boxes], added [expr {[llength $new_cells] + [llength $hold_cells]}]\
  ([llength $hold_cells] of them hold buffers), spares rewired [llength $rewired_cells], other cells moved $moved"
write_db $::env(ECO_OUT)
close $report
if {$failures} {
  exit 1
}
