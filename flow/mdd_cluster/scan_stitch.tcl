# Scan stitching of the top's own registers by location
# Chains 0 to 9 already run through the partitions. Chains 10 and 11 take the
# top's clk_core flops, west half and east half, and chain 12 its clk_ring
# flops, so no chain crosses a clock domain.

set block [ord::get_db_block]

# Clock port of a net, traced back through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops [dict create clk_core {} clk_ring {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan stitch: [$inst getName] is clocked by '$clock'"
  }
  dict lappend flops $clock $inst
}

# Order along a chain: bands of ten rows, alternate bands run the other way
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / 2700}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A synchronizer's first stage never ends a chain, because it can go
# metastable and scan_out would carry that out of the cluster.
proc avoid_first_stage_end {chain} {
  if {![string match *stage1* [[lindex $chain end] getName]]} {
    return $chain
  }
  for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
    if {![string match *stage1* [[lindex $chain $i] getName]]} {
      return [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    }
  }
  error "scan stitch: a chain holds only synchronizer first stages"
}

# Chains by clock
set core_flops {}
foreach inst [dict get $flops clk_core] {
  lappend core_flops [list [lindex [$inst getLocation] 0] $inst]
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] { lindex $entry 1 }]
set half [expr {([llength $core_flops] + 1) / 2}]
set chains [dict create \
  10 [lrange $core_flops 0 [expr {$half - 1}]] \
  11 [lrange $core_flops $half end] \
  12 [dict get $flops clk_ring]]

# scan_out[10] to [12] are tied low in the RTL. The tie cells go with their
# nets once the ports are taken over.
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first / last"]
dict for {chain insts} $chains {
  set members [avoid_first_stage_end [serpentine $insts]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set next [[$inst findITerm QN] getNet]
    if {$next eq "NULL"} {
      set next [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $next
    }
    set previous $next
  }
  release_port $scan_out
  $scan_out connect $previous
  puts $report [format "%-6d %-9s %7d  %s / %s" $chain [expr {$chain == 12 ? "clk_ring" : "clk_core"}] \
    [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts "scan stitch: chains 10 to 12 written to $::env(REPORTS_DIR)/scan_chains.rpt"

source [file join [file dirname [info script]] .. common scan_enable_tree.tcl]

# The enable tree's buffers are new instances with their supply pins open.
global_connect
