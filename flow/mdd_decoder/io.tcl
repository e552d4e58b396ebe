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

# Clocks, resets and test
set_io_pin_constraint -region bottom:* \
  -pin_names [ports_matching $block {clk_* rst_* scan_* test_mode}]

# Records and credits
set_io_pin_constraint -region top:* \
  -pin_names [ports_matching $block {pkt_start rec_*}]

# Register ring
set_io_pin_constraint -region left:* -pin_names [ports_matching $block {ring_in_*}]
set_io_pin_constraint -region right:* -pin_names [ports_matching $block {ring_out_*}]
