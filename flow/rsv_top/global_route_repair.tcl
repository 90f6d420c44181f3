# After global routing of the top: repair for slew, capacitance and setup

# The flow's own repair after global routing is skipped at the top (see
# config.mk). Slew, capacitance and long wires are still repaired, and
# setup, with global-route parasitics.
# Without that the scan ports' wires across the die stayed unbuffered
# (-420 ps into scan_out[29] in route-top-3). Hold is left as the clock
# tree's repair left it.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
