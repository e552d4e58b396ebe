# Steps of the flow's own scripts that use laypnr's commands and options
# rather than OpenROAD's. The scripts in flow/ source this file through
# ROUTER_STEPS, which tools.mk sets on every stand-alone run.

# Extraction of the routed wires, handed to the timer
proc router_extract {rules {exact 0}} {
  if {$exact} {
    extract_parasitics -for_timing -exact -ext_model_file $rules
  } else {
    extract_parasitics -for_timing -ext_model_file $rules
  }
}

# An edit of a routed design: open the session before the edit, then place
# the changed cells, route the changed nets, run detailed routing and
# extract; returns the dict of overflow, violations and slacks
proc router_edit_begin {} {
  follow_edits
}
proc router_edit_finish {{drc_report ""}} {
  if {$drc_report eq ""} {
    return [follow_edits -detailed]
  }
  return [follow_edits -detailed -route_args [list -output_drc $drc_report]]
}

# Detailed routing of the nets whose wires were taken out after an edit,
# with every other wire loaded; writes the violations left to drc_report
# and returns their count
proc router_reroute {drc_report} {
  detailed_route -output_drc $drc_report -verbose 1
  return [router_violation_count $drc_report]
}

# Violations in a report of the detailed router: one entry a violation, each
# with its bounding box
proc router_violation_count {drc_report} {
  set count 0
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*bbox\s*=} $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Bounding boxes (um) of the violations in a report of the detailed router
proc router_violation_boxes {drc_report} {
  set boxes {}
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
      $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $boxes
}

# Hold padding of the ends under the margin alone, with no other cell moved
# and the clock tree left as it is
proc router_hold_pad {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -verbose
}

# Power of one instance for the drop analysis, in place of the computed one
proc router_inst_power {inst_name watts} {
  set_pdnsim_inst_power -inst $inst_name -power $watts
}

# Setup repair on a routed design: sizing and threshold swaps first, then
# buffers and cell moves where those are not enough; the clock tree stays
proc router_setup_size {margin} {
  repair_timing -setup -setup_margin $margin -sequence {size vt_swap} -verbose
}
proc router_setup_repair {margin} {
  repair_timing -setup -setup_margin $margin -verbose
}
