# Route the respin's nets alone, around the held nets

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RSV_ECO_HELD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Keep-outs at the violations of earlier attempts. The router keeps no
# corner or end-of-line spacing to the shapes of special nets, so each such
# miss, and each violation that the router left, is blocked for this session,
# and the blockages are removed before the database is written.
set keepouts {}
if {[info exists ::env(RSV_ECO_KEEPOUTS)] && [file exists $::env(RSV_ECO_KEEPOUTS)]} {
  set file [open $::env(RSV_ECO_KEEPOUTS)]
  set text [read $file]
  close $file
  set dbu [$block getDbUnitsPerMicron]
  set grow 10
  foreach {- x0 y0 x1 y1 name} [regexp -all -inline \
    {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $name] \
      [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
      [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]]
  }
  utl::info FLW 993 "[llength $keepouts] keep-outs from earlier checks"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -verbose

# Pin access is not computed again: its writer stops on the pins of special
# nets (DRT-0300), and the access points that the database holds are the
# ones chosen for the respin's pins.
# A pin held to its base via can leave the router a violation that no
# number of iterations clears, so the attempt stops early and the next one
# frees the pins next to it.
set report $::env(REPORTS_DIR)/respin_drc.rpt
file delete $report
detailed_route -no_pin_access -output_drc $report -droute_end_iter 10 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 992 "the router left $violations violations (see $report)"
}
if {![design_is_routed]} {
  utl::error FLW 995 "the respin left unrouted nets"
}

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
orfs_write_db $::env(RSV_ECO_ROUTED_ODB)
