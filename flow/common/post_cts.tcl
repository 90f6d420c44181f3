# After the clock tree: port budgets against the built tree, then repair

# The port delays count from the mean clock arrival, which exists only now, so
# the project's SDC is read again before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(RSV_SDC)
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
