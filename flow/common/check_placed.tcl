# Placed-design checks that fail the flow: illegal macros and unconnected supplies

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0

# Supply pins on a net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "unconnected supply pins: $open_supplies"
incr failures $open_supplies

# Macros placed, inside the core, on the manufacturing grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "macro not placed: $name"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro outside the core: $name"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "macro off the manufacturing grid: $name"
    incr failures
  }
}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "macros overlap: [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
      incr failures
    }
  }
}
puts "macros checked: $count"

# Standard cells legal
if {[catch {check_placement -verbose} message]} {
  puts "illegal placement: $message"
  incr failures
}

if {$failures > 0} {
  puts "PLACED CHECK FAIL: $failures"
  exit 1
}
puts "PLACED CHECK PASS"
