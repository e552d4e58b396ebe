# Repair of mdd_cluster after the clock tree

# Scan enable
# The functional constraints hold scan_en at 0, so repair sees a constant net
# and leaves the enable tree of the scan stitch alone. Its wires to the
# partitions and to the buffers of the split clock gates missed the slew limit
# by up to 2.4 ns at sign-off. The case analysis is lifted and the enable
# nets alone are left free, so that design repair buffers them like any other
# net. The constraints are read again further down.
# These are short nets in the band, routed on M2 to M4, so they are estimated
# with the platform's average layer, and repair keeps 30% of the slew limit
# in hand because no design repair follows on the global routes. On the M6
# and M7 estimate, 19 enable pins still missed the limit at sign-off.
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
set held {}
foreach net [$block getNets] {
  if {[string match scan_en* [$net getName]]} {
    $net setDoNotTouch 0
  } elseif {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
foreach net $held {
  $net setDoNotTouch 0
}
set_wire_rc -clock -layers {M6 M7}
set_wire_rc -signal -layers {M6 M7}
detailed_placement

# Partition clock pins, on a trunk of their own
source [file join [file dirname [info script]] partition_clock_trunk.tcl]

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Slack after repair
report_worst_slack -max
report_worst_slack -min
report_tns
