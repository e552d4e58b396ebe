# Macro pin access from outside
# The SRAM pins are short M4 stubs on one edge, in line with the macro's own
# M4 supply bars. A via dropped onto such a pin from M5 has an M4 enclosure
# that reaches the supply bar beside it, which detailed routing cannot clear.
# An M5 routing obstruction over each macro's pin edge makes the router enter
# every pin on M4 from outside the macro.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M5]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.1 * $dbu)}]
set count 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set x_min ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    } else {
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
  }
  if {$x_min eq ""} continue
  odb::dbObstruction_create $block $layer \
    [expr {$x_min - $reach}] $y_min [expr {$x_max + $reach}] $y_max
  incr count
}
puts "M5 obstructions over macro pin edges: $count"
