# Flat timing of the cluster across both levels, one corner a session

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    puts "FAIL $name: no file $path"
    exit 1
  }
  return $path
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Development inputs
# Before the sign-off runs exist, FLAT_PREPARE_ODB names a level's database,
# and its netlist, parasitics and DEF are written from it. A routed level is
# extracted with the platform's rules. A placed or clock-built top gets
# estimated wires on M6 and M7, where it routes.
if {[setting FLAT_PREPARE_ODB ""] ne ""} {
  set out [need FLAT_PREPARE_OUT]
  file mkdir [file dirname $out]
  foreach lib [setting FLAT_LIBS ""] {
    read_liberty $lib
  }
  read_db [need_file FLAT_PREPARE_ODB]
  set platform [need PLATFORM_DIR]
  if {[setting FLAT_PREPARE_WIRES extracted] eq "extracted"} {
    # Extraction stops at the first short or open. The fault is logged and
    # the net extracted as drawn instead, so that a partition that still has
    # router violations can be timed.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
    write_spef $out.spef
  } else {
    source $platform/setRC.tcl
    set_wire_rc -signal -layers {M6 M7}
    set_wire_rc -clock -layers {M6 M7}
    estimate_parasitics -placement -spef_file $out.spef
  }
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v
  write_def $out.def
  exit 0
}

set start [clock seconds]
set level [setting FLAT_LEVEL cluster]
set corner [need FLAT_CORNER]
set mode [setting FLAT_MODE func]
set report_dir [need FLAT_REPORT_DIR]
file mkdir $report_dir
set_thread_count [setting FLAT_THREADS 4]

# Libraries and netlists
# The partition alone (level partition) is linked from its own netlist, for
# the clock figures from its clk pins.
foreach lib [need FLAT_LIBS] {
  read_liberty $lib
}
if {$level eq "cluster"} {
  read_verilog [need_file FLAT_TOP_NETLIST]
  set top mdd_cluster
} elseif {$level eq "partition"} {
  set top mdd_decoder
} else {
  puts "FAIL FLAT_LEVEL is $level, not cluster or partition"
  exit 1
}
read_verilog [need_file FLAT_PARTITION_NETLIST]
if {![link_design -hier -no_black_boxes $top]} {
  puts "FAIL a cell of the netlists is in no Liberty file"
  exit 1
}

set partitions {}
if {$level eq "cluster"} {
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == mdd_decoder" *] {get_full_name $cell}]]
  set expected [setting FLAT_PARTITION_COUNT 8]
  if {[llength $partitions] != $expected} {
    puts "FAIL [llength $partitions] partitions found, $expected expected"
    exit 1
  }
  puts "Partitions: $partitions"
}

# Constraints
# The top's SDC leaves out what the partition's own SDC holds inside: the
# crossings between its clocks and the SRAM derate. Those lines are taken
# from the partition's SDC as written, with its period variables.
set ::clock_tree_built 1
if {$level eq "cluster"} {
  # Flat, the port budgets count from the mean over every sink, so the
  # top's hold allowances for its ports fall away.
  set ::core_input_hold_allowance 0
  set ::core_output_hold_allowance 0
  read_sdc [need_file FLAT_SDC]
  set inner [open [need_file FLAT_PARTITION_SDC]]
  set taken 0
  foreach line [split [read $inner] "\n"] {
    if {[regexp {^set \w+_period } $line]
        || ([regexp {^set_(max_delay|false_path) } $line] && [string match *get_clocks* $line]
            && ![string match *get_ports* $line])
        || ([regexp {^set_timing_derate } $line] && [string match *get_lib_cells* $line])} {
      puts "partition constraint: $line"
      eval $line
      incr taken
    }
  }
  close $inner
  if {!$taken} {
    puts "FAIL no crossing or derate found in the partition SDC"
    exit 1
  }
} else {
  read_sdc [need_file FLAT_PARTITION_SDC]
}
set_propagated_clock [all_clocks]

# Parasitics
# The SDC goes first, because a load set after read_spef is not timed until
# the parasitics are read again.
set partition_spef [need_file FLAT_PARTITION_SPEF]
if {$level eq "cluster"} {
  read_spef [need_file FLAT_TOP_SPEF]
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
  puts "Top parasitics: [setting FLAT_TOP_WIRES extracted]"
} else {
  read_spef $partition_spef
}
puts "Loaded in [expr {[clock seconds] - $start}] s"

# Annotation
# A driver whose net reaches no load, and a tie cell, may go without
# parasitics. Every other net must be in a SPEF.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
set understood 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line all count]} {
    set understood 1
    continue
  }
  set name [lindex [string trim $line] 0]
  if {$name eq "" || [string match Found* $line]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "FAIL parasitics: unannotated driver $name is not a pin"
    incr missing
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    puts "note: tie net [get_full_name $net] has no parasitics"
    continue
  }
  puts "FAIL parasitics: net [get_full_name $net] has loads and no parasitics"
  incr missing
}
if {!$understood} {
  puts "FAIL parasitics: the annotation report was not understood"
  incr missing
}
puts "Loaded nets without parasitics: $missing"
if {[info exists ::flat_load_only]} {
  return
}
if {$level ne "cluster"} {
  puts "FAIL flat timing needs FLAT_LEVEL cluster"
  exit 1
}

# Constraint gaps
# Paths that were cut at the partition ports in each level's own run are
# whole here, so unclocked registers, unconstrained endpoints and loops are
# looked for again.
with_output_to_variable gaps {set constraints_clean [check_setup -verbose]}
puts $gaps
if {!$constraints_clean} {
  puts "FAIL constraints: check_setup found gaps"
}

# Whole design
set timed [clock seconds]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts "Timed in [expr {[clock seconds] - $timed}] s"

# Register-to-register paths and port paths
# A path from or to a cluster port is timed against the port budget, whose
# reference register at_mean_arrival picks among all sinks of the clock,
# here the partitions' flops among them. The top's flops are balanced to the
# partitions' mean sink arrival, so the reference is the cluster's one
# insertion figure that neighbours balance to, and port paths are judged
# with the rest.
set reference [at_mean_arrival clk_core]
set reference_index [lsearch -exact $reference -reference_pin]
if {$reference_index < 0} {
  puts "FAIL no reference register for the clk_core port budgets"
  exit 1
}
set reference_pin [lindex $reference [expr {$reference_index + 1}]]
puts [format "Port reference: %s, clk_core at %.1f ps (mean over all sinks)" \
  [get_full_name $reference_pin] [mean_clock_arrival clk_core]]

proc internal_worst {side} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 2000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    if {[string first / $from] < 0 || [string first / $to] < 0} {
      continue
    }
    return [list [get_property $path slack] $from $to]
  }
  error "no register-to-register path found for $side"
}
lassign [internal_worst max] setup_internal setup_from setup_to
lassign [internal_worst min] hold_internal hold_from hold_to
puts [format "Register-to-register setup WNS %.1f ps, %s to %s" $setup_internal $setup_from $setup_to]
puts [format "Register-to-register hold WNS %.1f ps, %s to %s" $hold_internal $hold_from $hold_to]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  -fields {slew capacitance input_pin} > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  -fields {slew capacitance input_pin} > $report_dir/hold.rpt

# Paths across a partition edge
# Clock, reset and test pins are left out, so that only data crossings
# count. A path from one partition to the next crosses two edges and is
# found in both directions.
set boundary_in {}
set boundary_out {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {[regexp {^(clk_|rst_)|^scan_en$|^test_mode$} [get_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend boundary_in $pin
    } else {
      lappend boundary_out $pin
    }
  }
}
if {![llength $boundary_in] || ![llength $boundary_out]} {
  puts "FAIL no partition edge pins found"
  exit 1
}

proc worst_through {pins side} {
  with_output_to_variable text {
    report_checks -path_delay $side -through $pins -group_path_count 1 -format end -digits 3
  }
  set worst ""
  foreach {all slack} [regexp -all -line -inline {\s([-0-9.]+)\s+\((?:MET|VIOLATED)\)\s*$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts ""
puts "Paths across a partition edge (ps)"
puts [format "%-22s %10s %10s" direction setup hold]
set boundary_fault 0
foreach {label pins} [list "top into partition" $boundary_in "partition to top" $boundary_out] {
  set setup [worst_through $pins max]
  set hold [worst_through $pins min]
  if {$setup eq "" || $hold eq ""} {
    puts "FAIL no timed path $label"
    set boundary_fault 1
    continue
  }
  puts [format "%-22s %10.1f %10.1f" $label $setup $hold]
}
puts ""
report_checks -path_delay max -through $boundary_in -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 -fields {slew capacitance input_pin} > $report_dir/boundary_in_setup.rpt
report_checks -path_delay max -through $boundary_out -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 -fields {slew capacitance input_pin} > $report_dir/boundary_out_setup.rpt
report_checks -path_delay min -through $boundary_in -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 -fields {slew capacitance input_pin} > $report_dir/boundary_in_hold.rpt
report_checks -path_delay min -through $boundary_out -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 -fields {slew capacitance input_pin} > $report_dir/boundary_out_hold.rpt

# Worst boundary paths in full
puts ""
report_checks -path_delay max -through [concat $boundary_in $boundary_out] -group_path_count 3 \
  -endpoint_path_count 1 -digits 1
report_checks -path_delay min -through [concat $boundary_in $boundary_out] -group_path_count 3 \
  -endpoint_path_count 1 -digits 1

# Verdict
# The required slack is 0 unless raised, which only the failing cases do.
set setup_limit [setting FLAT_SETUP_LIMIT 0.0]
set hold_limit [setting FLAT_HOLD_LIMIT 0.0]
puts ""
puts [format "Setup WNS %.1f ps, TNS %.1f ps, ports included" $setup_wns $setup_tns]
puts [format "Hold WNS %.1f ps, TNS %.1f ps, ports included" $hold_wns $hold_tns]
puts "Run time [expr {[clock seconds] - $start}] s"
set faults {}
if {$setup_internal < $setup_limit} {
  lappend faults [format "setup %.1f ps below %.1f" $setup_internal $setup_limit]
}
if {$hold_internal < $hold_limit} {
  lappend faults [format "hold %.1f ps below %.1f" $hold_internal $hold_limit]
}
if {$setup_wns < $setup_limit} {
  lappend faults [format "port setup %.1f ps below %.1f" $setup_wns $setup_limit]
}
if {$hold_wns < $hold_limit} {
  lappend faults [format "port hold %.1f ps below %.1f" $hold_wns $hold_limit]
}
if {$boundary_fault} {
  lappend faults "boundary paths not found"
}
if {$missing} {
  lappend faults "parasitics missing"
}
if {!$constraints_clean} {
  lappend faults "constraint gaps"
}
set figures [format "register-to-register setup WNS %.1f, hold WNS %.1f ps, with ports setup %.1f, hold %.1f" \
  $setup_internal $hold_internal $setup_wns $hold_wns]
if {[llength $faults]} {
  puts "flat timing $mode $corner: FAIL $figures ([join $faults {, }])"
  exit 1
}
puts "flat timing $mode $corner: PASS $figures"
exit 0
