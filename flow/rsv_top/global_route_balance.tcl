# After global routing of the top: the clock balanced again on the routes, then repair

source $::env(TOP_FLOW_DIR)/clock_report.tcl
source $::env(TOP_FLOW_DIR)/corridors.tcl
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
rsv_top_geometry

# The tree was balanced at placement parasitics. On the global routes the
# strip's clock wires ran slower than estimated, the registers spread from
# 63 to 165 ps at SS and the partitions from 21 to 123 ps (grt-top-10), and
# repair then chased paths that the clock had made. Leaves and taps are
# therefore balanced again on the global routes before any repair.
set_propagated_clock [all_clocks]
set ::rsv_estimate {estimate_parasitics -global_routing}
set ::rsv_edit_begin {global_route -start_incremental}
set ::rsv_edit_end {rsv_route_edits}
proc rsv_route_edits {} {
  detailed_placement
  global_route -end_incremental
}
rsv_balance_leaves [rsv_gate_registers]
rsv_balance_taps [rsv_collect_taps]

# Repair, as the flow's own step does it. The pads came in through the
# database, and the resizer takes the global-route parasitics as
# inconsistent (EST-0104) until a placement estimate has reset them.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold buffers load the nets that the first pass repaired
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
