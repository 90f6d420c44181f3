# After the clock tree: port budgets against the built tree, then repair

# The port delays count from the mean clock arrival, which exists only now, so
# the project's SDC is read again before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(RSV_SDC)
estimate_parasitics -placement

repair_timing_helper -setup
# The slice's scan chains run between gated and free clock branches and its
# bank inputs need about 50 ps of hold, which takes more buffers than the
# default cap of 20% of the instances. A level may raise the cap further.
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
