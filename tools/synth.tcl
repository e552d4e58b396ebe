# Synthesis of one partition with gatesyn
# Words: top, output folder, func SDC, then the RTL files. Liberty and LEF
# come from the environment (SYNTH_LIBS, SYNTH_LEFS, SYNTH_DONT_USE).

lassign $argv top out_dir sdc
set rtl [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]

# Libraries
# The first Liberty file sets the time unit, so the standard cells come first
# and the SRAM macros last.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech [lindex $env(SYNTH_LEFS) 0]
read_lef -library [lrange $env(SYNTH_LEFS) 1 end]
set_dont_use $env(SYNTH_DONT_USE)

# Registers
# Sign-off pairs registers by name with the RTL, so none may be merged, dropped
# or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Kept modules
# SYNTH_KEEP_MODULES are built where they stand, with nothing optimised over
# their ports, and written flat with their path in every gate's name, so that
# an ECO finds their cells.
set kept_modules [expr {[info exists env(SYNTH_KEEP_MODULES)] ? $env(SYNTH_KEEP_MODULES) : ""}]
if {[llength $kept_modules]} {
  set_keep_hierarchy -in_place {*}$kept_modules
}

# Design
read_rtl -top $top {*}$rtl
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out_dir/stages

# Results
if {[llength $kept_modules]} {
  write_netlist -flat -paths $out_dir/$top.v
} else {
  write_netlist $out_dir/$top.v
}
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_wns > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_checks -path_count 5 >> $out_dir/timing.rpt
