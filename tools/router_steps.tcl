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
proc router_edit_finish {} {
  return [follow_edits -detailed]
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
