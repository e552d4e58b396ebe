# Abstract and timing view of mdd_cluster, one corner a session
# The partitions are read as their own views of the same corner. The
# cluster's wires are read from the sign-off's parasitics of that corner.

set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set_thread_count $::env(VIEW_THREADS)

# Abstract
if {$::env(VIEW_LEF) == 1} {
  write_abstract_lef -bloat_occupied_layers $out_dir/mdd_cluster.lef
}

# Timing view
# The SDC has no set_driving_cell lines, which would add the clock driver's
# delay to every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name mdd_cluster_$corner -cell_name mdd_cluster \
  $out_dir/mdd_cluster_$corner.lib
