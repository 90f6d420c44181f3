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
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/common/check_placed.tcl
