# Input port buffers
# Timing repair can rebuffer a port's net and leave the port driving logic
# directly. Such an input gets one buffer beside its pin again, ahead of
# everything it drove, and every input's net from its pin to its buffers is
# then dont_touch, so that the repair after global routing leaves it so.

set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match clk_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set logic [lmap iterm $loads {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {![llength $logic]} {
    $net setDoNotTouch 1
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
  set inner [odb::dbNet_create $block "port_buffer_${name}_out"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr added
}
puts "Input port buffers added after repair: $added"
