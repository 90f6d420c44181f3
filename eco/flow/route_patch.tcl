# Route the respin's nets alone, around the held nets

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RSV_ECO_HELD_ODB)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -verbose

# Pin access is not computed again: its writer stops on the pins of special
# nets (DRT-0300), and the access points that the database holds are the
# ones chosen for the respin's pins.
# The database is written even when the router leaves violations, because
# the respin's check then names the nets to route again.
set report $::env(REPORTS_DIR)/respin_drc.rpt
file delete $report $::env(REPORTS_DIR)/respin_router.txt
detailed_route -no_pin_access -output_drc $report -droute_end_iter 20 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 995 "the respin left unrouted nets"
}
set violations [detailed_route_num_drvs]
set count [open $::env(REPORTS_DIR)/respin_router.txt w]
puts $count $violations
close $count
if {$violations > 0} {
  utl::warn FLW 992 "the router left $violations violations (see $report)"
}
orfs_write_db $::env(RSV_ECO_ROUTED_ODB)
