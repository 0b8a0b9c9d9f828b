# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# collect the plain flops; a flop with Q only has no scan twin in the kit
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx} $master_name]} {
    error "flop [$inst getName] is a $master_name, which has no scan twin"
  }
  if {[regexp {^DFF[HL]QNx\d_} $master_name]} {
    lappend flops $inst
  }
}

# replace each by the scan flop of the same edge, drive and flavour
foreach inst $flops {
  regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge drive suffix
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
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
  [$scan_flop findITerm SE] connect $scan_enable
}
global_connect
puts "scan: [llength $flops] flops swapped for scan flops"
