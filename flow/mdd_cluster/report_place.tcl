# Timing, utilization and congestion of the placed cluster at SS, functional mode

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count 8

# Utilization of the free core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set partition_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "Utilization: %d cells, %.0f um2 of %.0f um2 outside the partitions (%.1f%%)" \
  $cells $cell_area [expr {$core_area - $partition_area}] [expr {100.0 * $cell_area / ($core_area - $partition_area)}]]

# Setup at SS with derates and uncertainty
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_wns -digits 1
foreach clock {clk_core clk_mac clk_ring} {
  puts "Worst setup to $clock"
  report_checks -path_delay max -to [get_clocks $clock] -format end -group_path_count 1 -digits 1
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap} -digits 1
report_checks -path_delay min -digits 1

# Global route of the placed cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

# Setup again with wires from the global route
# Long top nets run on M6 and M7 over the partitions, far faster than the
# average signal layer of the placement estimate.
estimate_parasitics -global_routing
puts "After global route"
report_worst_slack -max -digits 1
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -fields {fanout cap} -digits 1
