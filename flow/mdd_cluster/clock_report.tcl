# Clock insertion delay and skew of mdd_cluster at SS and FF
#
# The sinks are the top's flops and the partitions' flops and SRAMs. A
# partition's sinks are seen through its clock pin: the arrival at the pin
# plus the tree inside, which its view gives as the pin's min and max clock
# tree path. The arrival at a pin is taken midway between the early and late
# (derated) arrival. A missing tree, arrival or internal delay, or a limit
# missed, ends the run with exit status 1.
#
# Environment: CLOCK_REPORT_ODB, CLOCK_REPORT_SDC, CLOCK_REPORT_SLOW and
# CLOCK_REPORT_FAST (Liberty lists, the partition's view last), PLATFORM_DIR,
# and CLOCK_REPORT_WIRES (placement, the default, global_routing or extracted
# for a routed design).

# Limits of the Specification, Clock tree budget
set insertion_limit 595.0
set pin_limit 250.0
set skew_limit 100.0

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Tree inside the partition, from its view
# internal(corner,pin) is {min max}, each a list of {slew delay} points of the
# rising edge's clock tree path, or a single point for a scalar.
proc read_internal {corner file} {
  set pin ""
  set kind ""
  set template ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {lu_table_template\s*\(\s*(\S+)\s*\)} $line -> name]} {
      set template $name
    } elseif {$template ne "" && [regexp {index_1\s*\(\s*"([^"]+)"} $line -> values]} {
      set index($template) [split [string map {" " ""} $values] ,]
      set template ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
      set table ""
    } elseif {$kind ne "" && [regexp {cell_rise\s*\(\s*(\S+)\s*\)} $line -> table]} {
    } elseif {$kind ne "" && $table ne "" && [regexp {values\s*\(\s*"([^"]+)"} $line -> values]} {
      set delays [split [string map {" " ""} $values] ,]
      if {$table eq "scalar"} {
        set points [list [list 0 [lindex $delays 0]]]
      } else {
        set points [lmap slew $index($table) delay $delays {list $slew $delay}]
      }
      if {![info exists ::internal($corner,$pin)]} {
        set ::internal($corner,$pin) {{} {}}
      }
      lset ::internal($corner,$pin) [expr {$kind eq "min" ? 0 : 1}] $points
      set kind ""
    }
  }
  close $channel
}

# Delay of a table at a slew, linear between its points and flat beyond them
proc table_delay {points slew} {
  if {[llength $points] == 1 || $slew <= [lindex $points 0 0]} {
    return [lindex $points 0 1]
  }
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lassign $low slew_low delay_low
    lassign $high slew_high delay_high
    if {$slew <= $slew_high} {
      return [expr {$delay_low + ($delay_high - $delay_low) * ($slew - $slew_low) / ($slew_high - $slew_low)}]
    }
  }
  return [lindex $points end 1]
}

# Design and corners
define_corners slow fast
foreach {corner variable} {slow CLOCK_REPORT_SLOW fast CLOCK_REPORT_FAST} {
  foreach file $::env($variable) {
    read_liberty -corner $corner $file
  }
  read_internal $corner [lindex $::env($variable) end]
}
read_db $::env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
source $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set_wire_rc -signal -layers {M6 M7}
set wires placement
if {[info exists ::env(CLOCK_REPORT_WIRES)]} {
  set wires $::env(CLOCK_REPORT_WIRES)
}
if {$wires eq "extracted"} {
  source $::env(ROUTER_STEPS)
  router_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -$wires
}

# Tree present
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set port [$block findBTerm [get_name $clock]]
  if {$port eq "NULL"} {
    fail "clock [get_name $clock] has no port"
    continue
  }
  set direct 0
  foreach iterm [[$port getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      incr direct
    }
  }
  if {$direct} {
    fail "[get_name $clock] drives $direct flop or partition clock pins with no tree"
  }
}

# Sinks
# kind is flop for the top's registers and partition for a block's clock pin.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
  lappend sinks [list $pin flop]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend sinks [list $pin partition]
    }
  }
}
puts "Sinks: [llength $sinks]"

# Arrivals
# arrival(clock,corner) holds {early late pin kind} of every sink, where a
# partition's early and late are its pin's arrival plus its min and max
# internal delay. pins(clock,corner) holds {arrival pin} of the partition pins.
foreach sink $sinks {
  lassign $sink pin kind
  set name [get_full_name $pin]
  foreach corner {slow fast} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set found 0
    foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      set found 1
      set mid [expr {($early + $late) / 2.0}]
      if {$kind eq "flop"} {
        lappend arrival($clock,$corner) [list $mid $mid $name $kind]
        continue
      }
      set port [lindex [split $name /] end]
      if {![info exists internal($corner,$port)] || "" in $internal($corner,$port)} {
        fail "no clock tree path of $port in the $corner view"
        continue
      }
      # The timer gives the pin's slew as the worst over both corners.
      set slew [get_property $pin slew_max]
      # The view's clock tree paths carry the partition's derates, 0.95 early
      # and 1.05 late, which are taken off to compare with midway arrivals.
      lassign $internal($corner,$port) inside_min inside_max
      set inside_min [expr {[table_delay $inside_min $slew] / 0.95}]
      set inside_max [expr {[table_delay $inside_max $slew] / 1.05}]
      lappend arrival($clock,$corner) [list [expr {$mid + $inside_min}] [expr {$mid + $inside_max}] $name $kind]
      lappend pins($clock,$corner) [list $mid $name $slew $inside_min $inside_max]
    }
    if {!$found} {
      fail "no rising clock arrival at $name ($corner)"
    }
  }
}

# Figures per clock and corner
puts ""
puts "Clock insertion and skew (ps): partition sinks as pin arrival plus the view's tree"
puts [format "%-9s %-6s %6s %8s %8s %8s %8s %8s %8s %6s" \
  clock corner flops "flop min" "flop max" "pin min" "pin max" "sink min" "sink max" skew]
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  foreach corner {slow fast} {
    if {![info exists arrival($clock,$corner)]} {
      fail "$clock has no sinks at $corner"
      continue
    }
    set rows $arrival($clock,$corner)
    set flops [lsearch -all -inline -index 3 $rows flop]
    set blocks [lsearch -all -inline -index 3 $rows partition]
    set flop_times [lmap row $flops {lindex $row 0}]
    set pin_times {}
    if {[info exists pins($clock,$corner)]} {
      set pin_times [lmap row $pins($clock,$corner) {lindex $row 0}]
    }
    set earliest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
    set latest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
    set skew [expr {$latest - $earliest}]
    set cells [list $clock $corner [llength $flops]]
    foreach times [list $flop_times $pin_times] {
      if {[llength $times]} {
        lappend cells [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
      } else {
        lappend cells - -
      }
    }
    if {[llength $blocks]} {
      lappend cells [tcl::mathfunc::min {*}[lmap row $blocks {lindex $row 0}]] \
        [tcl::mathfunc::max {*}[lmap row $blocks {lindex $row 1}]]
    } else {
      lappend cells - -
    }
    lappend cells $skew
    puts [format "%-9s %-6s %6d %8s %8s %8s %8s %8s %8s %6.1f" {*}[lmap cell $cells {
      expr {[string is double -strict $cell] && ![string is integer -strict $cell] ? [format %.1f $cell] : $cell}
    }]]
    set figures($clock,$corner) [list $latest $skew $pin_times]
  }
}

# Partition pins
puts ""
puts "Partition clock pins (ps): arrival, slew, tree inside min and max"
foreach key [lsort [array names pins]] {
  foreach row [lsort -index 1 $pins($key)] {
    lassign $row mid name slew inside_min inside_max
    puts [format "%-16s %7.1f %6.1f %7.1f %7.1f %s" $key $mid $slew $inside_min $inside_max $name]
  }
}

# Budget checks
puts ""
foreach key [lsort [array names figures]] {
  lassign $figures($key) latest skew pin_times
  if {$latest > $insertion_limit} {
    fail [format "%s insertion %.1f ps over %.0f ps" $key $latest $insertion_limit]
  } else {
    puts [format "PASS %s insertion %.1f ps" $key $latest]
  }
  # The split of 250 ps to the pin and 310 ps inside is that of clk_core.
  # The partition's clk_mac and clk_ring trees take under 110 ps, so only the
  # whole insertion and the skew bind those clocks.
  if {[llength $pin_times] && [string match clk_core,* $key]} {
    set pin_latest [tcl::mathfunc::max {*}$pin_times]
    if {$pin_latest > $pin_limit} {
      fail [format "%s partition pin %.1f ps over %.0f ps" $key $pin_latest $pin_limit]
    } else {
      puts [format "PASS %s partition pin %.1f ps" $key $pin_latest]
    }
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps over %.0f ps" $key $skew $skew_limit]
  } else {
    puts [format "PASS %s skew %.1f ps" $key $skew]
  }
}

if {$failures} {
  puts "clock report: $failures failure(s)"
  exit 1
}
puts "clock report: all clocks within budget"
exit 0
