# Hand-placed clk_core trunk, for sourcing at the end of the pre-tree hook

set ::trunk_clock clk_core
set ::trunk_rows 4
set ::trunk_columns 2
set ::trunk_cell BUFx24_ASAP7_75t_SL
set ::trunk_tap_cell BUFx16f_ASAP7_75t_SL
set ::trunk_gate_cell ICGx4_ASAP7_75t_SL

proc trunk_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc trunk_output {inst} {
  [$inst findITerm Y] getNet
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set port [$block findBTerm $::trunk_clock]
set clock_net [$port getNet]
set sinks [lmap iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]

# Spine
# The upper half buffer is reached in two hops of about 110 and 125 um, which
# is near the best repeater spacing for M5 at SS. The lower half is fed from
# the first hop through two more buffers beside it, which hold its taps back
# by about 20 ps to meet the upper half's.
set port_x [expr {[[$port getBBox] xMin] / double($dbu)}]
set centre_x [expr {$core_x0 + $core_width / 2.0}]
set lower_y [expr {$core_y0 + $core_height / 4.0}]
set upper_y [expr {$core_y0 + $core_height * 3.0 / 4.0}]
set root [trunk_buffer ${::trunk_clock}_trunk_root $::trunk_cell $port_x [expr {$core_y0 + 1.0}]]
[$root findITerm A] connect $clock_net
set lower_quarter [trunk_buffer ${::trunk_clock}_trunk_lower_quarter $::trunk_cell $centre_x $lower_y]
[$lower_quarter findITerm A] connect [trunk_output $root]
set half(1) [trunk_buffer ${::trunk_clock}_trunk_upper_half $::trunk_cell $centre_x $upper_y]
[$half(1) findITerm A] connect [trunk_output $lower_quarter]
set lower_delay [trunk_buffer ${::trunk_clock}_trunk_lower_delay $::trunk_cell $centre_x $lower_y]
[$lower_delay findITerm A] connect [trunk_output $lower_quarter]
set half(0) [trunk_buffer ${::trunk_clock}_trunk_lower_half $::trunk_cell $centre_x $lower_y]
[$half(0) findITerm A] connect [trunk_output $lower_delay]
set spine [list $root $lower_quarter $lower_delay $half(0) $half(1)]

# Taps
# A region's tap stands beside its half buffer and drives the long wire to
# the region, so that the builder's own root lands among the registers.
set ::trunk_tap_nets {}
for {set row 0} {$row < $::trunk_rows} {incr row} {
  set feed $half([expr {$row * 2 / $::trunk_rows}])
  lassign [$feed getLocation] x y
  for {set column 0} {$column < $::trunk_columns} {incr column} {
    set tap [trunk_buffer ${::trunk_clock}_tap${row}_$column $::trunk_tap_cell \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    [$tap findITerm A] connect [trunk_output $feed]
    set taps($row,$column) $tap
    lappend ::trunk_tap_nets ${::trunk_clock}_tap${row}_$column
  }
}

# Sinks to the tap of their region
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set row [expr {int(($y / double($dbu) - $core_y0) / $core_height * $::trunk_rows)}]
  set column [expr {int(($x / double($dbu) - $core_x0) / $core_width * $::trunk_columns)}]
  set row [expr {min($::trunk_rows - 1, max(0, $row))}]
  set column [expr {min($::trunk_columns - 1, max(0, $column))}]
  $iterm disconnect
  $iterm connect [trunk_output $taps($row,$column)]
}

# Clock gates
# Nets behind the gates are not given to the builder, which then adds no
# buffers there. Each gate copy is sized up to drive its own group of at most
# 32 registers, and the builder may size it further.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $::trunk_gate_cell]
    incr gates
  }
}

# Trunk wires
# Note that the placement estimate credits the double width only within the
# session that assigns the rule. A run that reads the database afresh times
# the trunk at single width.
create_ndr -name clock_trunk -width {M4:M5 *2} -spacing {M4:M5 *2}
foreach inst $spine {
  assign_ndr -ndr clock_trunk -net [[trunk_output $inst] getName]
}

# Nets for the builder
# Given -clk_nets, the builder leaves every other net as it stands, so the
# two small clocks are listed with the taps.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) \
  [list -clk_nets [concat $::trunk_tap_nets \
    [[[$block findBTerm clk_mac] getNet] getName] [[[$block findBTerm clk_ring] getNet] getName]]]]
puts "Trunk of $::trunk_clock: [llength $::trunk_tap_nets] taps, $gates clock gates as $::trunk_gate_cell"

global_connect
detailed_placement
