# Pin sides of mdd_cluster

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# x span of a partition's pins that match a pattern, in the top's coordinates
proc pin_span {inst pattern} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    if {$low eq {} || [$box xMin] < $low} { set low [$box xMin] }
    if {$high eq {} || [$box xMax] > $high} { set high [$box xMax] }
  }
  if {$low eq {}} {
    error "[$inst getName] has no pin matching $pattern"
  }
  list [microns $low] [microns $high]
}

proc feed_ports {feed} {
  set names [list "rx_tvalid\[$feed\]" "rx_tlast\[$feed\]" "rx_tuser\[$feed\]" "rx_tready\[$feed\]"]
  for {set bit [expr {64 * $feed}]} {$bit < 64 * $feed + 64} {incr bit} {
    lappend names "rx_tdata\[$bit\]"
  }
  for {set bit [expr {8 * $feed}]} {$bit < 8 * $feed + 8} {incr bit} {
    lappend names "rx_tkeep\[$bit\]"
  }
  return $names
}

# Ingress (south)
# A south-row feed's pins are centred under its partition's rx_ pins. The feed
# above it takes a window just east of them, and its wires run north over the
# south row on M7. A window holds its pins on every second M5 track, with half
# as much again to spare.
set pin_pitch [expr {2 * [microns [[[ord::get_db_tech] findLayer $::env(IO_PLACER_V)] getPitch]]}]
for {set feed 0} {$feed < 4} {incr feed} {
  set south [feed_ports $feed]
  set north [feed_ports [expr {$feed + 4}]]
  set window [expr {1.5 * $pin_pitch * [llength $south]}]
  lassign [pin_span [$block findInst u_feed$feed] rx_*] from to
  set from [expr {($from + $to - $window) / 2.0}]
  set to [expr {$from + $window}]
  set_io_pin_constraint -region "bottom:$from-$to" -pin_names $south
  set_io_pin_constraint -region "bottom:[expr {$to + 1.0}]-[expr {$to + 1.0 + $window}]" -pin_names $north
}

# Clocks, resets and test (south, centre)
# They enter in the channel between the second and third columns, close to
# every partition's clock pins at the middle of its south edge.
set centre [expr {([[[$block findInst u_feed1] getBBox] xMax] + [[[$block findInst u_feed2] getBBox] xMin]) / 2.0}]
set centre [microns $centre]
set_io_pin_constraint -region "bottom:[expr {$centre - 20.0}]-[expr {$centre + 20.0}]" \
  -pin_names [ports_matching $block {clk_* rst_* scan_* test_mode}]

# Record links (north, centre)
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set_io_pin_constraint -region "top:[expr {0.25 * $die_width}]-[expr {0.75 * $die_width}]" \
  -pin_names [ports_matching $block {rec0_* rec1_*}]

# Time bus and register ring (east, beside the band)
set band_bottom [microns [expr {[[[$block findInst u_feed7] getBBox] yMax]}]]
set band_top [microns [$die yMax]]
set_io_pin_constraint -region "right:$band_bottom-$band_top" \
  -pin_names [ports_matching $block {time_now* ring_*}]
