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

# The landed data and tag bits run from the strip's landing registers to
# all four slices' return pins on nets of up to 117 fF, and their hold on
# the routed database came out below the global routes' figure: sign-off
# read -3.7 ps at u_slc2/ret_data[816] and -1.7 ps from l2_1_ret_valid into
# its landing register where this repair, with its 10 ps margin, had left
# every endpoint at +9.1 ps or more (route-top-7, signoff-top-6). The capture
# ends of those paths get more hold uncertainty for this repair alone: the
# slices' clock pins 12 ps, and the landing registers 4 ps, since 12 ps there
# put up to three HB4xp67 on the L2 inputs into the landing valid registers
# and broke their setup (-27.1 ps at global routing in route-top-8, stopped).
set slice_capture [get_pins u_slc*/clk]
set landing_capture [get_pins gen_port*u_return.landed_*/CLK]
if {![llength $slice_capture] || ![llength $landing_capture]} {
  utl::error FLW 1005 "hold repair: no slice clock pin or landing register found"
}
set_clock_uncertainty -hold [expr {8 + 12}] $slice_capture
set_clock_uncertainty -hold [expr {8 + 4}] $landing_capture
utl::info FLW 1006 "hold repair: [llength $slice_capture] slice clock pins with 12 ps and [llength $landing_capture] landing registers with 4 ps more hold uncertainty"

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
unset_clock_uncertainty -hold [concat $slice_capture $landing_capture]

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
