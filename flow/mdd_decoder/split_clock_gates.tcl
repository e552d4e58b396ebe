# Clock gate split by location
# Some gates drive up to 190 registers spread over half the partition's
# height, and the tree below such a gate sets the insertion delay of the whole
# clock. Each gate whose registers span more than a leaf cluster is copied,
# one copy for every group of registers that lie together, so that every gated
# branch needs about one leaf level. The copies share the gate's enable and
# test inputs, so they switch exactly as the original does.

set ::gate_group_size 32
set ::gate_group_span 20.0

proc register_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups by halving the longer side until each is small and compact
proc register_groups {loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $loads] <= $::gate_group_size && max($width, $height) <= $::gate_group_span} {
    return [list $loads]
  }
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [register_groups [lrange $sorted 0 [expr {$half - 1}]]] \
    [register_groups [lrange $sorted $half end]]
}

set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
set copies 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[register_location $iterm]]
    }
  }
  if {![llength $loads]} continue
  set groups [register_groups $loads]
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set name "[$gate getName]_split$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      # The scan enable tree is dont_touch, so the flag is lifted for the
      # connection and set again.
      foreach pin {CLK ENA SE} {
        set input [[$gate findITerm $pin] getNet]
        set held [$input isDoNotTouch]
        $input setDoNotTouch 0
        [$copy findITerm $pin] connect $input
        $input setDoNotTouch $held
      }
      set net [odb::dbNet_create $block "[$gclk getName]_split$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
}
puts "Clock gates: [llength $gates], copies added: $copies"

# Scan enable tree again
# The copies hang on the scan enable leaf of their original gate, which the
# tree was not sized for, so the tree is built again over every load.
source [file join [file dirname [info script]] .. common scan_enable_tree.tcl]
global_connect
detailed_placement
