# Scan chains by location

# Chains run in vertical strips, one per chain, from west to east. Each chain
# goes down the west half of its strip and back up the east half, so that it
# starts and ends near the north edge, where scan_in and scan_out are. SDFH has
# only QN, so every stage inverts.
set block [ord::get_db_block]
set chains $::env(RSV_SCAN_CHAINS)

# The top's own chains follow the partitions' on its scan ports.
set first_chain 0
if {[info exists ::env(RSV_SCAN_FIRST_CHAIN)]} {
  set first_chain $::env(RSV_SCAN_FIRST_CHAIN)
}

# Puts a port buffer just inside the core next to the port's pin, for
# detailed placement to legalize.
proc rsv_place_at_port {buffer bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The port buffer placer skips the scan inputs, which drive nothing when it
# runs, and scan_en as well, so they get their buffers here. A port's net then
# feeds only its buffer, and repair builds the scan_en tree behind it.
proc rsv_input_buffer {name master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[string map {[ _ ] {}} $name]_port"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set stem [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${stem}_buffer"]
  set buffered [odb::dbNet_create $block "${stem}_buffered"]
  foreach load $loads {
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  rsv_place_at_port $buffer $bterm
  return $buffered
}

rsv_input_buffer scan_en BUFx4_ASAP7_75t_L

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if {$count == 0} {
  utl::error FLW 931 "no scan flops to stitch"
}

set flops [lsort -integer -index 0 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$count * $chain / $chains}]
  set last [expr {$count * ($chain + 1) / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
  set up [lsort -integer -index 1 [lrange $strip $middle end]]

  set port [expr {$first_chain + $chain}]
  set source [rsv_input_buffer "scan_in\[$port\]" BUFx2_ASAP7_75t_L]
  set index 0
  foreach flop [concat $down $up] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain${port}_$index"]
      $output connect $source
    }
    incr index
  }

  # The RTL ties scan_out low. The port leaves the tie for a buffer of its
  # own, and the tie goes once nothing else reads it.
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set tie [$bterm getNet]
  $bterm disconnect
  if {$tie ne "NULL" && [llength [$tie getITerms]] + [llength [$tie getBTerms]] <= 1} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out${port}_buffer"]
  set port_net [odb::dbNet_create $block "scan_out${port}_port"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  rsv_place_at_port $buffer $bterm
  utl::info FLW 932 "chain $port: [expr {$last - $first + 1}] flops"
}
