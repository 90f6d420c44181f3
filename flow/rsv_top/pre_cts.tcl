# Before the top's clock tree

source $::env(FLOW_SCRIPTS)/common/pre_cts.tcl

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
