# Clock tree preparation of mdd_cluster

# Wire estimates
# The tree is routed on M6 and M7, and so are the long signal nets, as in
# placement. The platform's average clock layer is four times as resistive.
set_wire_rc -clock -layers {M6 M7}
set_wire_rc -signal -layers {M6 M7}

# Clock gates split by location
# The stamp queue and record FIFO gates each drive a register array spread
# along the band. Unsplit, the top's registers came out 50 ps apart on the
# global routes and skew at the sinks reached 106 ps. The partition's script
# serves unchanged.
# That script moves loads of the scan enable nets behind new buffers, so the
# scan stitch's enable buffers lose their dont_touch first. The repair after
# the tree buffers the enable network again in any case.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_buffer* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
source [file join [file dirname [info script]] .. mdd_decoder split_clock_gates.tcl]

# Partition clock pins off the builder's net
# The builder balanced the top's flops against the partitions' sinks and
# shared the north row's branch with the band (see
# partition_clock_trunk.tcl). The partitions' clk_core pins leave the clock
# net here, and get a trunk of their own after the tree.
set block [ord::get_db_block]
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk_core]
  lappend ::partition_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "Partition clk_core pins taken off the clock net: [llength $::partition_clock_pins]"
