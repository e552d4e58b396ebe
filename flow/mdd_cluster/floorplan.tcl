# Partition placement of mdd_cluster

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27

proc snap_up {value grid} {
  expr {ceil(round($value / $grid * 1e6) / 1e6) * $grid}
}

proc snap_down {value grid} {
  expr {floor(round($value / $grid * 1e6) / 1e6) * $grid}
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Partitions by query
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "mdd_decoder"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {$partitions ne {u_feed0 u_feed1 u_feed2 u_feed3 u_feed4 u_feed5 u_feed6 u_feed7}} {
  error "floorplan expects u_feed0 to u_feed7 as mdd_decoder blocks, found $partitions"
}
set master [[$block findInst u_feed0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Grid of two rows of four
# Feeds 0 to 3 form the south row and 4 to 7 the north row, west to east, all
# unflipped, so ingress is south and records north in both rows.
set pitch_x [snap_down [expr {$width + $::env(CLUSTER_CHANNEL_X)}] $site_width]
set pitch_y [snap_down [expr {$height + $::env(CLUSTER_CHANNEL_Y)}] $row_height]
set origin_x [expr {[$core xMin] / double($dbu)}]
set origin_y [expr {[$core yMin] / double($dbu) + [snap_up $::env(CLUSTER_SOUTH) $row_height]}]
foreach name $partitions {
  set index [string range $name 6 end]
  set x [expr {$origin_x + ($index % 4) * $pitch_x}]
  set y [expr {$origin_y + ($index / 4) * $pitch_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
}

# The die comes from the same sizes. Check that the band and the east edge
# came out as intended.
set band [expr {[$core yMax] / double($dbu) - ($origin_y + $pitch_y + $height)}]
set east [expr {[$core xMax] / double($dbu) - ($origin_x + 3 * $pitch_x + $width)}]
if {$band < $::env(CLUSTER_BAND) - $row_height || $band > $::env(CLUSTER_BAND) + 2 * $row_height || $east < 0 || $east > $site_width} {
  error "core does not fit the partition grid: band $band um, east gap $east um"
}
puts "Partition grid: [format %.3f $width] x [format %.3f $height] um, channels [format %.3f [expr {$pitch_x - $width}]] and [format %.3f [expr {$pitch_y - $height}]] um, band [format %.3f $band] um"

# Halos
# Hard blockages keep cells off the partitions' edges, so their pins stay
# reachable.
set halo [to_dbu 1.0]
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# Channels and south strip
# Soft blockages keep the stamp queues, record FIFOs and merges out of the
# channels and the south strip, so that they gather in the north band. Port,
# repair and clock buffers may still be placed there.
set south_box [[$block findInst u_feed0] getBBox]
set north_box [[$block findInst u_feed4] getBBox]
set soft {}
lappend soft [list [$core xMin] [$core yMin] [$core xMax] [expr {[$south_box yMin] - $halo}]]
lappend soft [list [$core xMin] [expr {[$south_box yMax] + $halo}] [$core xMax] [expr {[$north_box yMin] - $halo}]]
foreach west {u_feed0 u_feed1 u_feed2} east {u_feed1 u_feed2 u_feed3} {
  lappend soft [list [expr {[[[$block findInst $west] getBBox] xMax] + $halo}] [expr {[$south_box yMin] - $halo}] \
    [expr {[[[$block findInst $east] getBBox] xMin] - $halo}] [expr {[$north_box yMax] + $halo}]]
}
foreach box $soft {
  [odb::dbBlockage_create $block {*}$box] setSoft
}
