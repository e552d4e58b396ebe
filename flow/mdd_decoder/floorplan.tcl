# Macro placement of mdd_decoder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set row_height 0.27
set site_width 0.054

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

set banks [macros_of $block fakeram_256x64]
set descriptors [macros_of $block fakeram7_256x32]
set ingress [macros_of $block fakeregfile_128x64]
if {[llength $banks] != 4 || [llength $descriptors] < 3 || [llength $descriptors] > 4 || [llength $ingress] != 2} {
  error "floorplan expects 4 banks, 3 or 4 descriptor copies and 2 ingress macros, found [llength $banks], [llength $descriptors] and [llength $ingress]"
}

# Macro walls
# The west wall is mirrored so that its pins, on the macros' left edge, face
# the centre. From the south each wall holds a descriptor copy, two banks and
# another descriptor copy, with equal gaps between them and at both ends.
# Engine e's copy goes to slot e (south-west, south-east, north-west,
# north-east), so with three engines the north-east slot stays empty.
set wall_height [expr {4 * 42.0}]
set wall_gap [snap [expr {($core_ury - $core_lly - $wall_height) / 5.0}] $row_height]
set walls [dict create \
  west [list [lindex $descriptors 0] [lindex $banks 0] [lindex $banks 1] [lindex $descriptors 2]] \
  east [list [lindex $descriptors 1] [lindex $banks 2] [lindex $banks 3] [lindex $descriptors 3]]]

dict for {side names} $walls {
  set y [expr {$core_lly + $wall_gap}]
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set master [[$block findInst $name] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$side eq "west"} {
      place_macro -macro_name $name -location [list $core_llx [snap $y $row_height]] -orientation MY
    } else {
      set x [snap [expr {$core_urx - $width}] $site_width]
      place_macro -macro_name $name -location [list $x [snap $y $row_height]] -orientation R0
    }
    set y [expr {$y + $height + $wall_gap}]
  }
}

# Ingress buffers
# Both sit on the south edge with their pins facing each other across the
# ingress logic and the rx_ pins. The 40 um gap leaves about 36 um of pin
# edge for the 76 rx_ ports once the halos are taken off.
set ingress_gap 40.0
set centre_x [expr {($core_llx + $core_urx) / 2.0}]
set ingress_width [expr {[[[$block findInst [lindex $ingress 0]] getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [lindex $ingress 0] \
  -location [list [snap [expr {$centre_x - $ingress_gap / 2.0 - $ingress_width}] $site_width] $core_lly] -orientation MY
place_macro -macro_name [lindex $ingress 1] \
  -location [list [snap [expr {$centre_x + $ingress_gap / 2.0}] $site_width] $core_lly] -orientation R0

# Halos
# Hard placement blockages keep standard cells off the macro edges. Rows there
# also get no taps (MACRO_ROWS_HALO in the tap step).
set halo [expr {round(2.0 * $dbu)}]
foreach name [concat $banks $descriptors $ingress] {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
  [$block findInst $name] setPlacementStatus FIRM
}
