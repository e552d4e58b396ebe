# Output port buffers beside their pins
# Global placement pulls each output's port buffer towards the logic that
# feeds it, in the fifth partition layout up to 100 um from its pin, and the
# output pin then carries that wire inside the block: the view gave
# ring_out_data[1] 27.6 fF of its own and a slew of 231 ps before any load,
# and the top's ring wire took it over the slew limit at SS. Each output's
# driver, where it is a buffer that drives the port alone, is moved beside
# its pin, and its net to the pin is held dont_touch, so that the repair
# that follows buffers the long wire ahead of it. An output driven by any
# other cell gets a new buffer beside its pin; a tie cell stays as it is.
# The legalizer then moves the buffers to the nearest free sites; the
# distances are reported after it. Where an SRAM lines the edge (the ring
# pins face a descriptor SRAM) or pins are dense (190 record bits on a 125 um
# edge), the nearest free site can lie 12 to 45 um away; the limit of the
# report catches a buffer that placement left by the logic, as before.

set block [ord::get_db_block]
set output_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set moved 0
set added 0
set ::output_buffer_insts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$driver eq ""} {
    error "output [$bterm getName] has no driver"
  }
  set master [[$driver getInst] getMaster]
  if {[string match TIE* [$master getName]]} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  if {[string match BUF* [$master getName]] && $loads == 0} {
    set buffer [$driver getInst]
    incr moved
  } else {
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $output_buffer "output_buffer_$name"]
    set inner [odb::dbNet_create $block "output_buffer_${name}_in"]
    $driver disconnect
    $driver connect $inner
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    incr added
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  lappend ::output_buffer_insts [list $buffer $bterm]
}
puts "Output port buffers moved beside their pins: $moved, added: $added"

# Distance of each output buffer from its pin, after legalization; exit 1
# where one ends farther than limit um away
proc report_output_buffers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst 0.0
  set far 0
  foreach entry $::output_buffer_insts {
    lassign $entry buffer bterm
    set box [$bterm getBBox]
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) \
      + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $limit} {
      puts "Output buffer [$buffer getName] of [$bterm getName] is [format %.1f $distance] um from its pin"
      incr far
    }
  }
  puts [format "Output buffers: %d, farthest %.1f um from its pin (limit %.1f um)" \
    [llength $::output_buffer_insts] $worst $limit]
  if {$far} {
    error "$far output buffers lie farther than $limit um from their pins"
  }
}
