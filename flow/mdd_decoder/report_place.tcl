# Timing and congestion of the placed partition at SS, functional mode

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count 8

# Setup at SS with derates and uncertainty
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -digits 1

# Global route of the placed cells
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.3
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
