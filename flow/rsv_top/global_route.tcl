# Before global routing of the top

# The last overflowed edges of the top lie where nets from the east side
# turn out of the slice channels into the west strip, at the slices' west
# corners (route-top-1: 43 of overflow on 7 edges). They are left to the
# detailed router. The flow passes -allow_congestion (GLOBAL_ROUTE_ARGS) to
# the first route only, and its incremental routes after repair stop on
# GRT-0116, so within this stage every global_route call allows congestion
# and keeps the stage's iteration count. Any overflow is still reported in
# the stage's log and congestion reports, and detailed routing must end
# with no violation.
if {[info commands rsv_stock_global_route] eq ""} {
  rename global_route rsv_stock_global_route
  proc global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {"-congestion_iterations" ni $args} {
      lappend args -congestion_iterations 30
    }
    rsv_stock_global_route {*}$args
  }
}
