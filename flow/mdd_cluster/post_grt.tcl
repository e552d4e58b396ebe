# Repair of mdd_cluster on global routes
# Design repair is not run here. On the global routes of this top it buffered
# some 8,000 nets that cross the partitions for sharper edges, which no limit
# asks for, and setup repair then missed by 60 ps on the buffer chains.

# Port budgets against the tree on the global routes
# The budgets count from the register nearest the mean clock arrival, which
# was chosen on the placement estimate after the tree. Chosen again here,
# the time bus held at sign-off, where it had missed hold by 5 ps.
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
check_placement -verbose

# Slack on the final global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
