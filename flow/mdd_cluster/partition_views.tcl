# Abstract and timing view of mdd_decoder for the cluster
# One session writes one corner. With two corners loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top.

set corner $::env(VIEW_CORNER)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(VIEW_THREADS)

# Abstract
# The supply pins are the partition's M5 straps. Layers in use are closed
# over the whole die, so the top routes over the partition on M6 and up only.
if {$::env(VIEW_LEF) == 1} {
  write_abstract_lef -bloat_occupied_layers $out_dir/mdd_decoder.lef
}

# Timing view
# The SDC has no set_driving_cell lines. A driving cell on the clock port
# would be counted into every arc of the view.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# A routed partition is extracted and timed on its built tree. A placed one,
# as in the early checks, is timed on estimated wires with ideal clocks.
if {$::env(VIEW_ROUTED) == 1} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/mdd_decoder_$corner.spef
  read_spef $out_dir/mdd_decoder_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name mdd_decoder_$corner -cell_name mdd_decoder \
  $out_dir/mdd_decoder_$corner.lib
