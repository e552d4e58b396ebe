# Spare cells beside the bank arbiters
# About 60 gates and 8 scan flops are left for a later metal ECO. Their data
# inputs are tied low and their outputs are left open. The flops are clocked
# by clk_core, so that an ECO needs no clock wiring and no flop is left
# unclocked. Detailed placement legalizes them with the rest.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_kinds {
  NAND2x1_ASAP7_75t_L 14
  NOR2x1_ASAP7_75t_L 14
  INVx2_ASAP7_75t_L 10
  BUFx2_ASAP7_75t_L 8
  AOI22x1_ASAP7_75t_L 8
  OAI21x1_ASAP7_75t_L 6
  SDFHx1_ASAP7_75t_L 8
}

# The arbiters sit in the channel between the bank pairs
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match *arbiter* [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
if {!$count} {
  error "spares: no bank arbiter cell found"
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

set clock_net [[$block findBTerm clk_core] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_tie]
set tie_net [odb::dbNet_create $block spare_tie_low]
[$tie findITerm L] connect $tie_net
$tie setLocation $centre_x $centre_y
$tie setPlacementStatus PLACED

# A block of spares, eight to a row, centred on the arbiters
set index 0
set step_x [expr {round(1.5 * $dbu)}]
set step_y [expr {round(0.27 * $dbu)}]
foreach {master_name number} $spare_kinds {
  set master [$db findMaster $master_name]
  for {set i 0} {$i < $number} {incr i} {
    set spare [odb::dbInst_create $block $master spare_$index]
    foreach iterm [$spare getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    set column [expr {$index % 8 - 4}]
    set row [expr {$index / 8 - 4}]
    $spare setLocation [expr {$centre_x + $column * $step_x}] [expr {$centre_y + $row * $step_y}]
    $spare setPlacementStatus PLACED
    incr index
  }
}
puts "spares: $index cells at ([expr {$centre_x / double($dbu)}], [expr {$centre_y / double($dbu)}]) from $count arbiter cells"
