# Buffer tree on scan_en
# The functional SDC holds scan_en at 0 by case analysis, so repair sees a
# constant net and never buffers it. The tree is built here by location
# instead, and is marked dont_touch, because timing-driven placement removes
# buffers first. Loads are split into compact groups, each behind a buffer at
# its centre. Leaf groups take up to 24 loads within 15 um; each level above
# takes up to 8 buffers and twice the span of the level below. The script can
# run again after cells are added (clock gate copies): it first removes the
# tree it built before.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set enable_net [[$block findBTerm scan_en] getNet]

# A buffer that the flow put on the port stays in front of the tree.
set port_loads [lmap iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]] &&
      ![string match scan_en_buffer_* [$port_buffer getName]]} {
    set enable_net [[$port_buffer findITerm Y] getNet]
  }
}

proc enable_load_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups by halving the longer side until each is small and compact
proc enable_groups {loads size span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {([llength $loads] <= $size && max($width, $height) <= $span) || [llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [enable_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [enable_groups [lrange $sorted $half end] $size $span]
}

# Earlier tree
# Its loads go back onto the port net before its buffers are removed.
set old_buffers [lmap inst [$block getInsts] {
  if {![string match scan_en_buffer_* [$inst getName]]} continue
  set inst
}]
foreach inst $old_buffers {
  $inst setDoNotTouch 0
  [[$inst findITerm Y] getNet] setDoNotTouch 0
}
set loads {}
foreach net [concat [list $enable_net] [lmap inst $old_buffers {[$inst findITerm Y] getNet}]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match scan_en_buffer_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $loads {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $enable_net
}

# New tree, leaves first
# Levels are added until one buffer is left, so that the port or its buffer
# drives a single input however far the loads spread.
set level 0
set size 24
set span [expr {15 * $dbu}]
set master [$db findMaster BUFx4_ASAP7_75t_L]
set located [lmap iterm $loads {list $iterm {*}[enable_load_location $iterm]}]
while {$level == 0 || [llength $located] > 1} {
  set groups [enable_groups $located $size $span]
  set inputs {}
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  set located $inputs
  incr level
  set size 8
  set span [expr {$span * 2}]
  set master [$db findMaster BUFx8_ASAP7_75t_L]
}
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
puts "scan enable tree: $level levels, [llength $loads] loads, rooted at [$enable_net getName]"
