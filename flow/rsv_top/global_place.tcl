# After global placement: the top's own scan chains, spare cells, the scan
# enable's tree, then the placed-design gate

source $::env(FLOW_SCRIPTS)/common/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/common/spares.tcl
source $::env(FLOW_SCRIPTS)/common/fanout_tree.tcl
source $::env(TOP_FLOW_DIR)/corridors.tcl

# The scan enable's loads lie in the west strip, above SCH and in the mux
# channel. One tree over all of them put its upper buffers over the slice
# column, where legalization moved them into channels far from their loads
# (0.575 ns of slew in route-top-4). Each region gets a tree of its own,
# fed from the port's buffer along the corridors.
rsv_top_geometry
set block [ord::get_db_block]
set regions [rsv_top_split_by_region [$block findNet scan_en_buffered] \
  [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] scan_en [expr {50 * $::rsv_top(dbu)}]]
dict for {region buffer} $regions {
  rsv_fanout_tree [[[$buffer findITerm Y] getNet] getName] BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L 24 6
}

# Wires to and from the partitions' pins along the corridors
rsv_top_feed_partition_nets [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] [expr {50 * $::rsv_top(dbu)}] \
  [expr {60 * $::rsv_top(dbu)}]
# SCH's wr_credit inputs come straight from the ports. Their nets run about
# 9.5 fF inside SCH with a near capacitance of 1.3 fF, so a small driver at
# the pin reads a hold and a setup window that no delay cell fits (four
# misses at FF in route-top-17). A BUFx12f next to each pin drives it, and
# hold and setup repair work ahead of that buffer, whose output net they may
# not touch.
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sch [$block findInst u_sch]
set drivers 0
set fixed {}
foreach iterm [$sch getITerms] {
  if {![string match {wr_credit\[*\]} [[$iterm getMTerm] getName]]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set index [string trim [string range [[$iterm getMTerm] getName] 9 end] {[]}]
  set buffer [odb::dbInst_create $block $master credit_pin_driver_$index]
  set output [odb::dbNet_create $block credit_pin_net_$index]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $net
  # just outside SCH's edge at the pin, for legalization to settle
  set box [$iterm getBBox]
  set outline [$sch getBBox]
  set gap [expr {2 * $::rsv_top(dbu)}]
  if {[$box xMax] >= [$outline xMax]} {
    set x [expr {[$outline xMax] + $gap}]
  } else {
    set x [expr {[$outline xMin] - $gap - [$master getWidth]}]
  }
  $buffer setLocation $x [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend fixed $buffer $output
  incr drivers
}
if {$drivers != 8} {
  utl::error FLW 1063 "credit pin drivers: $drivers placed, SCH has 8 wr_credit pins"
}

# global_connect skips a cell that is already marked do not touch
global_connect
foreach object $fixed {
  $object setDoNotTouch 1
}
utl::info FLW 1064 "credit pin drivers: $drivers BUFx12f at SCH's wr_credit pins"

estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/common/check_placed.tcl
