# Scan flop swap

# Synthesis leaves DFFHQN flops, since DFFHQx4 has no scan twin and is kept
# out. Each is replaced by the SDFH of its own drive and Vt under the same
# name, so that sign-off matches registers by name. SE goes to scan_en, and SI
# stays open until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set scan_name [string map {DFFHQN SDFH} [[$inst getMaster] getName]]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 920 "no $scan_name for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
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

# Every other flop or latch would break a chain.
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    utl::error FLW 922 "[$inst getName] ([[$inst getMaster] getName]) has no scan flop"
  }
}
utl::info FLW 923 "[llength $flops] flops swapped for scan flops"
