# Clock insertion delay and skew of the partition at SS and FF
#
# Every flop and SRAM clock pin counts, with the arrival taken midway between
# the early and late (derated) arrival at its active edge. Any clock without a
# built tree, a sink without an arrival or a limit missed ends the run with
# exit status 1.
#
# Environment: CLOCK_REPORT_ODB, CLOCK_REPORT_SDC, CLOCK_REPORT_SLOW and
# CLOCK_REPORT_FAST (Liberty lists), PLATFORM_DIR, and CLOCK_REPORT_WIRES
# (placement, the default, or global_routing).

# Limits of the Specification, Clock tree budget
# The partition's share of the insertion delay at SS
set insertion_limit 310.0
set skew_limit 100.0

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Design and corners
define_corners slow fast
foreach file $::env(CLOCK_REPORT_SLOW) {
  read_liberty -corner slow $file
}
foreach file $::env(CLOCK_REPORT_FAST) {
  read_liberty -corner fast $file
}
read_db $::env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
source $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set wires placement
if {[info exists ::env(CLOCK_REPORT_WIRES)]} {
  set wires $::env(CLOCK_REPORT_WIRES)
}
estimate_parasitics -$wires

# Tree present
# A clock port that still drives a flop or a macro directly has no tree.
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
    fail "[get_name $clock] drives $direct flop or SRAM clock pins with no tree"
  }
}

# Sinks
set sinks [all_registers -clock_pins -edge_triggered]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend sinks $pin
    }
  }
}
set sinks [lsort -unique $sinks]
puts "Sinks: [llength $sinks]"
if {![llength $sinks]} {
  fail "no clock sinks found"
}

# Arrivals
# arrival(clock,corner) is a list of {mid early late pin macro}.
foreach pin $sinks {
  set name [get_full_name $pin]
  set is_macro [[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]
  foreach corner {slow fast} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set found 0
    foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      lappend arrival($clock,$corner) [list [expr {($early + $late) / 2.0}] $early $late $name $is_macro]
      set found 1
    }
    if {!$found} {
      fail "no rising clock arrival at $name ($corner)"
    }
  }
}

# Figures per clock and corner
puts ""
puts "Clock insertion and skew (ps, midway between early and late arrival)"
puts [format "%-9s %-6s %6s %6s %8s %8s %8s %6s %8s %8s" \
  clock corner sinks macros earliest latest mean skew "late max" "early min"]
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  foreach corner {slow fast} {
    if {![info exists arrival($clock,$corner)]} {
      fail "$clock has no sinks at $corner"
      continue
    }
    set rows [lsort -real -index 0 $arrival($clock,$corner)]
    set mids [lmap row $rows {lindex $row 0}]
    set macros [llength [lsearch -all -index 4 $rows 1]]
    set first [lindex $rows 0]
    set last [lindex $rows end]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    set skew [expr {[lindex $last 0] - [lindex $first 0]}]
    set late_max [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
    set early_min [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
    puts [format "%-9s %-6s %6d %6d %8.1f %8.1f %8.1f %6.1f %8.1f %8.1f" $clock $corner \
      [llength $rows] $macros [lindex $first 0] [lindex $last 0] $mean $skew $late_max $early_min]
    set figures($clock,$corner) [list $first $last $mean $skew]
  }
}

# Extremes and SRAM pins
puts ""
foreach key [lsort [array names figures]] {
  lassign $figures($key) first last mean skew
  puts [format "%-16s earliest %7.1f %s" $key [lindex $first 0] [lindex $first 3]]
  puts [format "%-16s latest   %7.1f %s" $key [lindex $last 0] [lindex $last 3]]
}
puts ""
puts "SRAM clock pins against their clock's mean (ps)"
foreach key [lsort [array names arrival]] {
  set mean [lindex $figures($key) 2]
  foreach row $arrival($key) {
    if {[lindex $row 4]} {
      puts [format "%-16s %+7.1f %s" $key [expr {[lindex $row 0] - $mean}] [lindex $row 3]]
    }
  }
}

# Budget checks
puts ""
foreach key [lsort [array names figures]] {
  lassign $figures($key) first last mean skew
  set insertion [lindex $last 0]
  if {$insertion > $insertion_limit} {
    fail [format "%s insertion %.1f ps over %.0f ps" $key $insertion $insertion_limit]
  } else {
    puts [format "PASS %s insertion %.1f ps" $key $insertion]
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
