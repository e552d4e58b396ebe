# Scan stitching by location
# Chains 0 to 7 share the clk_core flops, 8 takes clk_mac and 9 clk_ring, so
# no chain crosses a clock domain and no lockup latch is needed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock of a flop, traced back through clock gates and buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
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

set flops [dict create clk_core {} clk_mac {} clk_ring {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan stitch: [$inst getName] is clocked by '$clock'"
  }
  dict lappend flops $clock $inst
}

# Serpentine order: bands of ten rows, alternate bands run the other way
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / 2700}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A synchronizer's first stage (stage1 in mdd_sync) never ends a chain. It can
# go metastable, and scan_out would carry that out of the partition.
proc avoid_first_stage_end {chain} {
  if {![string match *stage1* [[lindex $chain end] getName]]} {
    return $chain
  }
  for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
    if {![string match *stage1* [[lindex $chain $i] getName]]} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  error "scan stitch: a chain holds only synchronizer first stages"
}

# Strips from west to east for the eight core chains
set core_flops {}
foreach inst [dict get $flops clk_core] {
  lappend core_flops [list [lindex [$inst getLocation] 0] $inst]
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] { lindex $entry 1 }]
set chains {}
set per_chain [expr {([llength $core_flops] + 7) / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains [dict get $flops clk_mac]
lappend chains [dict get $flops clk_ring]

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Old drivers of scan_out (tie cells or buffers from the RTL's constant)
proc release_port {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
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
      set inputs [lmap input [$driver getITerms] { expr {[$input isInputSignal] ? [$input getNet] : "NULL"} }]
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {$input ne "NULL" && ![llength [$input getBTerms]] && [llength [$input getITerms]] == 1} {
          release_port_net $input
        }
      }
    }
  }
  odb::dbNet_destroy $net
}

# Driver left alone on a net after its only load went
proc release_port_net {net} {
  set iterm [lindex [$net getITerms] 0]
  set driver [$iterm getInst]
  $iterm disconnect
  odb::dbNet_destroy $net
  foreach other [$driver getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $driver
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first / last"]
set clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_mac clk_ring}
for {set chain 0} {$chain < 10} {incr chain} {
  set members [avoid_first_stage_end [serpentine [lindex $chains $chain]]]
  if {![llength $members]} {
    error "scan stitch: chain $chain has no flop"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
  }
  release_port $block $scan_out
  $scan_out connect $previous
  puts $report [format "%-6d %-9s %7d  %s / %s" $chain [lindex $clocks $chain] [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts "scan stitch: 10 chains written to $::env(REPORTS_DIR)/scan_chains.rpt"

source [file join [file dirname [info script]] scan_enable_tree.tcl]
