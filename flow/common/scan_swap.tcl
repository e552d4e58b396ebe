# Scan flop swap
# ASAP7 has SDFH twins only for DFFHQN, and they have QN only, so the chains
# invert. The reset synchronizers' DFFASRHQN flops have no scan twin and stay.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} $master_name]} {
    lappend flops $inst
  } elseif {[regexp {^DFFASRHQN} $master_name]} {
    lappend kept [$inst getName]
  } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![regexp {^(ICG|SDFH)} $master_name]} {
    error "scan swap: $master_name ([$inst getName]) has no scan twin"
  }
}

foreach inst $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: SDFHx${drive}_ASAP7_75t_$vt is not loaded"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
}

puts "scan swap: [llength $flops] flops to SDFH, [llength $kept] reset synchronizer flops kept"
