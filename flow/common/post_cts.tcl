# After the clock tree: scan order by clock leaf, port budgets against the
# built tree, then repair

source $::env(FLOW_SCRIPTS)/common/scan_reorder.tcl

# The port delays count from the mean clock arrival, which exists only now, so
# the project's SDC is read again before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(RSV_SDC)

# Clock pin buffer
# The tree builder feeds its root buffers straight from the clock port, and
# in rsv_slc that net ran about 100 um to two BUFx24 (1.4 kohm of wire and
# 13.5 fF of it, route-slc-8). A Liberty view gives the pin one lumped
# capacitance, which the top's last clock stage drives faster flat, where
# the wire's resistance shields part of it: 36.6 ps flat against 46.3 ps
# into the view's 18.3 fF (route-top-16). A buffer at the pin leaves the
# port a net of a few micrometres, which the lump describes, and drives the
# wire to the roots inside the partition.
proc ::rsv_clock_pin_buffer {} {
  set block [ord::get_db_block]
  set sources [get_property [lindex [all_clocks] 0] sources]
  if {[llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port]} {
    utl::error FLW 1063 "the clock has no single port as its source"
  }
  set name [get_full_name [lindex $sources 0]]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [llength [$net getITerms]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set unit [$block getDbUnitsPerMicron]
  # the pin's centre, brought inside the core
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($unit)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($unit)}]
  # The scan reorder above changed the netlist after the last estimate,
  # and insert_buffer refuses stale parasitics (EST-0104).
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name rsv_clock_pin_buffer -net_name rsv_clock_pin
  utl::info FLW 1064 [format "clock pin buffer BUFx16f at (%.1f, %.1f) um ahead of the %d loads of the port's net" $x $y $loads]
}
::rsv_clock_pin_buffer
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
