# Clock wire estimate
# The tree is routed on M4 and M5, whose resistance is under half of the
# platform's average clock layer, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# A tree builder can put macros on a tree of their own, clocked well ahead of
# the flops. Their clock pins are taken off here and joined to leaf nets of the
# register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set port [lindex [$net getBTerms] 0]
    if {$port eq "" || ![string match clk_* [$port getName]]} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

source [file join [file dirname [info script]] split_clock_gates.tcl]
