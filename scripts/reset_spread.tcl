# Release spread of the core reset synchronizers across both levels, one corner a session

set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set failures {}
proc fail {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}
if {$missing} {
  fail "parasitics missing on $missing nets"
}
if {$level ne "cluster"} {
  puts "FAIL the reset spread needs FLAT_LEVEL cluster"
  exit 1
}

# Edges covered by the hold-off
# core_able rises at the cluster's CORE_ABLE_DELAY-th core edge after its own
# release, and a partition released up to one edge after that still takes
# both credits. RESET_SPREAD_EDGES overrides this, for the failing case only.
set rtl_file [need_file RESET_SPREAD_RTL]
set channel [open $rtl_file]
set rtl [read $channel]
close $channel
if {![regexp {localparam\s+int\s+CORE_ABLE_DELAY\s*=\s*([0-9]+)\s*;} $rtl all delay]} {
  puts "FAIL no CORE_ABLE_DELAY in $rtl_file"
  exit 1
}
set covered [setting RESET_SPREAD_EDGES [expr {$delay + 1}]]
set source [expr {[setting RESET_SPREAD_EDGES ""] eq "" ? "from the RTL" : "set by RESET_SPREAD_EDGES"}]
set period [get_property [get_clocks clk_core] period]
puts [format "clk_core period %.3f ps, core_able %d edges after the release, %d edges of spread covered (%s)" \
  $period $delay $covered $source]

# First synchronizer stages
# These are the clk_core synchronizers, whose release the credits depend on.
# Only stages that rst_core_n reaches count, so a synchronizer cut off from
# the port is missing rather than timed from elsewhere.
set reached [get_fanout -from [get_ports rst_core_n] -endpoints_only -flat]
foreach pin $reached {
  set name [get_full_name $pin]
  if {![regexp {^(?:(u_feed[0-9]+)/)?u_core_reset[./]stage1\y} $name all partition]} {
    continue
  }
  if {[get_property $pin is_register_clock]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set clock_pin ""
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} {
      set clock_pin $candidate
    }
  }
  if {$clock_pin eq ""} {
    fail "$name: its stage has no clock pin"
    continue
  }
  set owner [expr {$partition eq "" ? "top" : $partition}]
  if {[info exists stage($owner)]} {
    fail "$owner has more than one first stage reached by rst_core_n"
    continue
  }
  set stage($owner) [list $pin $clock_pin]
}
set expected [concat top $partitions]
foreach owner $expected {
  if {![info exists stage($owner)]} {
    fail "rst_core_n reaches no first core reset synchronizer stage in $owner"
  }
}
if {[llength $failures]} {
  puts "reset spread $corner: FAIL ([llength $failures] failures)"
  exit 1
}

# Release against each stage's own clock
# The lead is the release at the stage's reset pin less the clock at its
# clock pin, early and late. A partition is released last with its late
# lead, the top first with its early one. The constraints cut hold from the
# reset ports, which leaves them without early arrivals, so that cut is
# taken back here.
unset_path_exceptions -hold -from [get_ports rst_core_n]

proc arrival {pin which} {
  set value [get_property $pin $which]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    fail "no $which at [get_full_name $pin] ($value)"
    return 0.0
  }
  return $value
}

puts ""
puts "Core reset release at $corner (ps), rst_core_n at the first synchronizer stage"
puts [format "%-8s %10s %10s %10s %10s %10s %10s  %s" \
  level "data min" "data max" "clock min" "clock max" "lead min" "lead max" pin]
foreach owner $expected {
  lassign $stage($owner) pin clock_pin
  set data_early [arrival $pin arrival_min_rise]
  set data_late [arrival $pin arrival_max_rise]
  set clock_early [arrival $clock_pin arrival_min_rise]
  set clock_late [arrival $clock_pin arrival_max_rise]
  set lead_early($owner) [expr {$data_early - $clock_late}]
  set lead_late($owner) [expr {$data_late - $clock_early}]
  puts [format "%-8s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f  %s" $owner $data_early $data_late \
    $clock_early $clock_late $lead_early($owner) $lead_late($owner) [get_full_name $pin]]
}

# Spread
# A stage releases at the first clock edge after its lead, or one edge later
# when it resolves late, so a spread of S ps puts the partition at most
# ceil(S / period) + 1 edges after the top.
set latest [lindex $partitions 0]
foreach partition $partitions {
  if {$lead_late($partition) > $lead_late($latest)} {
    set latest $partition
  }
}
set spread [expr {$lead_late($latest) - $lead_early(top)}]
set edges [expr {max(0, int(ceil($spread / $period))) + 1}]
puts ""
puts [format "Spread %.1f ps (%s late against the top early), %.2f core periods" \
  $spread $latest [expr {$spread / $period}]]
puts "Release spread at most $edges core edges with one of late resolution, $covered covered"
if {$edges > $covered} {
  fail [format "spread of %d core edges over the %d that the hold-off covers" $edges $covered]
}

set figures [format "spread %.1f ps, %d core edges, %d covered" $spread $edges $covered]
if {[llength $failures]} {
  puts "reset spread $corner: FAIL $figures ([llength $failures] failures)"
  exit 1
}
puts "reset spread $corner: PASS $figures"
exit 0
