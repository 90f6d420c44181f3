# After the clock tree: scan order by clock leaf, port budgets against the
# built tree, then repair

source $::env(FLOW_SCRIPTS)/common/scan_reorder.tcl

# The port delays count from the mean clock arrival, which exists only now, so
# the project's SDC is read again before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(RSV_SDC)
estimate_parasitics -placement

repair_timing_helper -setup
# Hold repair may add up to 35% of the instances as buffers, or what the
# level sets.
set hold_buffer_percent 35
if {[info exists ::env(RSV_HOLD_BUFFER_PERCENT)]} {
  set hold_buffer_percent $::env(RSV_HOLD_BUFFER_PERCENT)
}
repair_timing_helper -hold -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
