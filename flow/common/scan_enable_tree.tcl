# Buffer tree on scan_en
# The functional SDC holds scan_en at 0 by case analysis, so repair sees a
# constant net and never buffers it. The tree is built here by location
# instead, at most 24 loads a buffer and as many levels as needed. The tree
# is marked dont_touch, because timing-driven placement removes buffers first.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set enable_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set enable_fanout 24

# One level: groups of nearby loads, each behind a new buffer at its centre.
# Returns the new buffers' input pins.
proc buffer_enable_level {block master loads level fanout} {
  set keyed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set band [expr {$y / 20000}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  set inputs {}
  set group 0
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set members [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set name "scan_en_buffer_${level}_$group"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "scan_en_${level}_$group"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr group
  }
  return $inputs
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads [$enable_net getITerms]
set level 0
while {[llength $loads] > $enable_fanout} {
  set loads [buffer_enable_level $block $enable_buffer $loads $level $enable_fanout]
  incr level
}
foreach iterm $loads {
  $iterm connect $enable_net
}
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
puts "scan enable tree: $level levels, [llength $loads] buffers on the port"
