# Before the top's clock tree

source $::env(FLOW_SCRIPTS)/common/pre_cts.tcl
source $::env(TOP_FLOW_DIR)/corridors.tcl

# The tree builder hangs the partitions on the register tree and balances
# them against the top's flops without their own insertion delay (394 ps of
# spread in route-top-3). Their clock pins come off the net here, the builder
# sees only the top's flops and clock gates, and the step after the tree
# gives the partitions a spine of their own (clock_spine.tcl).
set block [ord::get_db_block]
set ::rsv_partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      $pin disconnect
      lappend ::rsv_partition_clock_pins [$inst getName]
    }
  }
}
utl::info FLW 990 "partitions off the clock net: $::rsv_partition_clock_pins"

rsv_top_geometry

# Clock gates
# Placement leaves each gate near its enable logic, up to 130 um from the
# middle of its registers, and an ICGx1 there drove the wire to its branch's
# root with 162 ps of slew (cts-top-8). Each gate moves to the middle of its
# registers and is sized up before the builder sees it.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set items {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [rsv_iterm_center $iterm]
    }
  }
  if {![llength $items]} continue
  lassign [rsv_iterm_center [$gate findITerm CLK]] x y
  lassign [rsv_top_region_middle [rsv_top_region $x $y] $items] x y
  $gate swapMaster $gate_master
  $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
  utl::info FLW 985 [format "%s: ICGx4 at the middle of %d loads, (%.1f, %.1f) um" [$gate getName] [llength $items] \
    [expr {$x / double($::rsv_top(dbu))}] [expr {$y / double($::rsv_top(dbu))}]]
}

# One tree over all the top's registers put its upper buffers over the slice
# column, and legalization moved them and their repeaters into channels far
# from their loads (wires of up to 128 ps in route-top-4). The registers and
# clock gates are split by region (the west strip, the corner above SCH, the
# mux channel), each region's sinks hang on a root buffer at their middle,
# and the builder makes one tree per region inside it. The step after the
# tree feeds the region roots from the spine.
set ::rsv_clock_regions [rsv_top_split_by_region [$block findNet clk] \
  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk 0 0]

