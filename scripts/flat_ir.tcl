# Static IR drop of one supply net of the flat cluster

source $::env(ROUTER_STEPS)

set net_name $::env(FLAT_IR_NET)
set limit_pct $::env(FLAT_IR_LIMIT)
set inputs $::env(FLAT_IR_INPUTS)
set report_dir $::env(FLAT_IR_REPORT_DIR)
file mkdir $report_dir

foreach lef $::env(FLAT_IR_LEFS) {
  read_lef $lef
}
read_def $inputs/flat.def
source $inputs/power.tcl
source $inputs/sources_$net_name.tcl
source $inputs/resistance.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Kit resistances
dict for {layer ohms} $flat_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# Supplies and loads
set supply_volts $::env(FLAT_IR_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set loaded 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $flat_watts $name]} {
    set watts [dict get $flat_watts $name]
    router_inst_power [$inst getName] $watts
    incr loaded
    set total [expr {$total + $watts}]
  }
}
set expected [dict size $flat_watts]
puts [format "loads: %d of %d instances, %.1f mW" $loaded $expected [expr {$total * 1000}]]
if {$loaded != $expected} {
  puts "FAIL flat IR $net_name: [expr {$expected - $loaded}] instances with power are not in the layout"
  exit 1
}

# Feed points
# The solver feeds a net at its pins, so each feed point becomes a pin box
# on the strap under it.
set net [$block findNet $net_name]
set port [odb::dbBTerm_create $net flat_ir_feed]
set pin [odb::dbBPin_create $port]
set dbu [$block getDbUnitsPerMicron]
foreach source $flat_sources {
  lassign $source layer_name x y
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $pin $layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $report_dir/$net_name.voltage.csv

# Verdict
# The worst instance voltage, against the supply
set worst_volts ""
set worst_line ""
set handle [open $report_dir/$net_name.voltage.csv]
gets $handle
while {[gets $handle line] >= 0} {
  set fields [split $line ,]
  set volts [lindex $fields end]
  if {$net_name eq "VDD"} { set drop [expr {$supply_volts - $volts}] } else { set drop $volts }
  if {$worst_volts eq "" || $drop > $worst_volts} {
    set worst_volts $drop
    set worst_line $line
  }
}
close $handle
if {$worst_volts eq ""} {
  puts "FAIL flat IR $net_name: no voltages written"
  exit 1
}
set pct [expr {100.0 * $worst_volts / $supply_volts}]
puts [format "worst: %s" $worst_line]
set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "flat IR %s: %s %.2f%% (%.1f mV) against %.2f%%" $net_name $verdict $pct [expr {$worst_volts * 1000}] $limit_pct]
if {$verdict ne "PASS"} {
  exit 1
}
