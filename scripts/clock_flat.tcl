# Clock insertion delay and skew across both levels, one corner a session

set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Limits of the Specification, Clock tree budget
# The whole tree is held to 595 ps from the cluster pin, and a partition
# alone to its 310 ps share. At the cluster level the top's part up to each
# partition pin is held to its 250 ps share and the part inside to 310 ps.
if {$level eq "cluster"} {
  set insertion_limit [setting CLOCK_INSERTION_LIMIT 595.0]
} else {
  set insertion_limit [setting CLOCK_INSERTION_LIMIT 310.0]
}
set skew_limit [setting CLOCK_SKEW_LIMIT 100.0]
set top_budget [setting CLOCK_TOP_SHARE 250.0]
set inner_budget [setting CLOCK_INNER_SHARE 310.0]
set judged [setting CLOCK_JUDGED clk_core]

set failures {}
proc fail {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}
if {$missing} {
  fail "parasitics missing on $missing nets"
}

proc mid {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [list [expr {($early + $late) / 2.0}] $early $late]
}

# Sinks
set sinks [all_registers -clock_pins -edge_triggered]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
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
# Each sink's arrival is taken midway between its early and late (derated)
# arrival of the rising edge. rows(clock) holds {mid early late pin macro
# partition} for every sink.
set unclocked 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    if {$unclocked <= 10} {
      fail "$name has [llength $clocks] clocks"
    }
    continue
  }
  set times [mid $pin]
  if {$times eq ""} {
    fail "no rising clock arrival at $name"
    continue
  }
  set is_macro [string match fake* [get_property [get_property $pin instance] ref_name]]
  set partition ""
  foreach candidate $partitions {
    if {[string first "$candidate/" $name] == 0} {
      set partition $candidate
      break
    }
  }
  lappend rows([get_name $clocks]) [concat $times [list $name $is_macro $partition]]
}
if {$unclocked} {
  fail "$unclocked sinks without exactly one clock"
}

# Tree present
# A clock port that drives a register or SRAM clock pin directly has no tree.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set direct 0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $name]]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin is_register_clock]} {
      incr direct
    }
  }
  if {$direct} {
    fail "$name drives $direct register or SRAM clock pins with no tree"
  }
}

proc summary {rows} {
  set sorted [lsort -real -index 0 $rows]
  set mids [lmap row $sorted {lindex $row 0}]
  set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
  set macros [llength [lsearch -all -index 4 $sorted 1]]
  return [list [llength $sorted] $macros [lindex $sorted 0] [lindex $sorted end] $mean]
}

# Whole tree
puts ""
puts "Clock insertion and skew at $corner, $level level (ps, midway between early and late)"
puts [format "%-9s %7s %6s %8s %8s %8s %7s %8s %8s" \
  clock sinks macros earliest latest mean skew "late max" "early min"]
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  if {![info exists rows($clock)]} {
    fail "$clock reaches no sink"
    continue
  }
  lassign [summary $rows($clock)] count macros first last mean
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  set late_max [tcl::mathfunc::max {*}[lmap row $rows($clock) {lindex $row 2}]]
  set early_min [tcl::mathfunc::min {*}[lmap row $rows($clock) {lindex $row 1}]]
  puts [format "%-9s %7d %6d %8.1f %8.1f %8.1f %7.1f %8.1f %8.1f" $clock $count $macros \
    [lindex $first 0] [lindex $last 0] $mean $skew $late_max $early_min]
  set figures($clock) [list [lindex $last 0] $skew]
  set extremes($clock) [list [lindex $first 3] [lindex $last 3]]
}
puts ""
foreach clock [lsort [array names extremes]] {
  lassign $extremes($clock) first last
  puts "$clock earliest $first"
  puts "$clock latest   $last"
}

# Split at the partition clock pins
# The top part runs from the cluster pin to each partition's pin, the inner
# part from that pin to the partition's sinks. The top's own registers are
# listed beside them.
if {$level eq "cluster"} {
  foreach clock [lsort [array names rows]] {
    puts ""
    puts "$clock split at $corner (ps)"
    puts [format "%-10s %8s %7s %9s %9s %7s" part pin sinks "inner min" "inner max" skew]
    set pins {}
    foreach partition $partitions {
      set times [mid [get_pins $partition/$clock]]
      if {$times eq ""} {
        fail "no arrival at $partition/$clock"
        continue
      }
      set at [lindex $times 0]
      lappend pins $at
      set inner {}
      foreach row $rows($clock) {
        if {[lindex $row 5] eq $partition} {
          lappend inner [expr {[lindex $row 0] - $at}]
        }
      }
      if {![llength $inner]} {
        fail "$clock reaches no sink inside $partition"
        continue
      }
      set low [tcl::mathfunc::min {*}$inner]
      set high [tcl::mathfunc::max {*}$inner]
      puts [format "%-10s %8.1f %7d %9.1f %9.1f %7.1f" $partition $at [llength $inner] $low $high \
        [expr {$high - $low}]]
      if {$clock in $judged && $high > $inner_budget} {
        fail [format "%s inner part of %s %.1f ps over the %.0f ps share" $clock $partition $high $inner_budget]
      }
    }
    set inside [lsearch -all -inline -not -index 5 $rows($clock) ""]
    set own [lsearch -all -inline -index 5 $rows($clock) ""]
    if {[llength $own]} {
      lassign [summary $own] count macros first last mean
      puts [format "%-10s %8s %7d %9.1f %9.1f %7.1f   (arrival from the cluster pin)" top - $count \
        [lindex $first 0] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}]]
    }
    if {[llength $own] && [llength $inside]} {
      set own_mean [lindex [summary $own] 4]
      set inside_mean [lindex [summary $inside] 4]
      puts [format "balance: top's flops %.1f ps, partitions' sinks %.1f ps (means), difference %.1f ps" \
        $own_mean $inside_mean [expr {$own_mean - $inside_mean}]]
    }
    if {[llength $pins]} {
      set latest [tcl::mathfunc::max {*}$pins]
      set note [expr {$latest > $top_budget ? "over" : "within"}]
      puts [format "top part: %.1f to %.1f ps at the partition pins, %s the %.0f ps share" \
        [tcl::mathfunc::min {*}$pins] $latest $note $top_budget]
      if {$clock in $judged && $latest > $top_budget} {
        fail [format "%s top part %.1f ps over the %.0f ps share" $clock $latest $top_budget]
      }
    }
  }
}

# Budget
puts ""
foreach clock [lsort [array names figures]] {
  lassign $figures($clock) insertion skew
  set text [format "%s insertion %.1f ps, skew %.1f ps" $clock $insertion $skew]
  if {[lsearch -exact $judged $clock] < 0} {
    puts "reported only: $text"
    continue
  }
  if {$insertion > $insertion_limit} {
    fail [format "%s insertion %.1f ps over %.0f ps" $clock $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
  }
}
foreach clock $judged {
  if {![info exists figures($clock)]} {
    fail "$clock has no figures"
  }
}

set limits [format "%.0f and %.0f ps" $insertion_limit $skew_limit]
if {[llength $failures]} {
  puts "clock flat $level $corner: FAIL against $limits ([llength $failures] failures)"
  exit 1
}
set figures_text [join [lmap clock $judged {format "%s %.1f/%.1f ps" $clock {*}$figures($clock)}] ", "]
puts "clock flat $level $corner: PASS $figures_text against $limits"
exit 0
