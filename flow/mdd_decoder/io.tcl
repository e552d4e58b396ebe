# Pin sides of mdd_decoder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Ingress stream
# The rx_ pins sit on the south edge between the two ingress buffers, clear of
# their halos, above the ingress logic.
set ingress_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend ingress_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
if {[llength $ingress_edges] != 4} {
  error "pin plan expects two ingress buffers"
}
set ingress_edges [lsort -integer $ingress_edges]
set halo [expr {round(2.0 * $dbu)}]
set rx_from [expr {double([lindex $ingress_edges 1] + $halo) / $dbu}]
set rx_to [expr {double([lindex $ingress_edges 2] - $halo) / $dbu}]
set_io_pin_constraint -region "bottom:$rx_from-$rx_to" \
  -pin_names [ports_matching $block {rx_*}]

# Core clock at the centre of the south edge
# The cluster's tree delivers to this point (Specification, Clock budget), and
# the partition's tree starts from it. The pin sits on the nearest M3 track.
set die [$block getDieArea]
set track_pitch [expr {round(0.036 * $dbu)}]
set track_offset [expr {round(0.009 * $dbu)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set centre [expr {$track_offset + round(double($centre - $track_offset) / $track_pitch) * $track_pitch}]
# The shape is centred on its location, so a location half its height above
# the die edge keeps it inside the die.
place_pin -pin_name clk_core -layer M3 -pin_size {0.018 0.038} \
  -location [list [expr {double($centre) / $dbu}] 0.019]

# Clocks, resets and test
set_io_pin_constraint -region bottom:* \
  -pin_names [ports_matching $block {clk_mac clk_ring rst_* scan_* test_mode}]

# Records and credits
set_io_pin_constraint -region top:* \
  -pin_names [ports_matching $block {pkt_start rec_*}]

# Register ring
set_io_pin_constraint -region left:* -pin_names [ports_matching $block {ring_in_*}]
set_io_pin_constraint -region right:* -pin_names [ports_matching $block {ring_out_*}]
