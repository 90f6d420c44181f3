# Spare pool of one level
# usage: DATABASE=6_final.odb openroad -no_init -no_splash -exit scripts/targets/spares.tcl

source [file join [file dirname [info script]] common.tcl]
require_env spares {DATABASE}

# spares.tcl adds groups of gates, a scan flop and a tie cell, all named spare_*.
# The pool goes in after global placement, sized so that it comes to about 2%
# of the final cells once the clock tree and repair have added theirs. A
# quarter either way of 2% takes in the spread.
set share_range {1.5 2.5}
set bands 4

set block [open_block $::env(DATABASE)]
if {$block eq ""} {
  fail "spares: cannot read $::env(DATABASE)"
  finish spares
}
set level [$block getName]
set core [$block getCoreArea]

set cells 0
set spares 0
set band_cells [lrepeat $bands 0]
set band_flops [lrepeat $bands 0]
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spares
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set band [expr {int(($middle - [$core yMin]) * $bands / double([$core dy]))}]
  set band [expr {min(max($band, 0), $bands - 1)}]
  lset band_cells $band [expr {[lindex $band_cells $band] + 1}]
  if {[string match SDF* [$master getName]]} {
    incr flops
    lset band_flops $band [expr {[lindex $band_flops $band] + 1}]
  }
}
if {!$cells} {
  fail "spares $level: no standard cells"
  finish spares
}

# share
set share [expr {100.0 * $spares / $cells}]
verdict [expr {$share >= [lindex $share_range 0] && $share <= [lindex $share_range 1]}] \
  [format "spares %s %d of %d cells, %.2f%%, range %s%%" $level $spares $cells $share [join $share_range { to }]]

# scan flops
verdict [expr {$flops > 0}] "spares $level $flops scan flops in the pool, at least 1"

# Row spread, south to north. Every band must hold spare gates and a spare
# flop, so that a metal-only change finds both within a quarter of the core.
set empty 0
foreach count $band_cells flop_count $band_flops {
  if {!$count || !$flop_count} {
    incr empty
  }
}
verdict [expr {$empty == 0}] \
  [format "spares %s rows in %d bands of %.1f um, south to north: %s cells and %s flops, %d band(s) without both" \
     $level $bands [expr {[microns $block [$core dy]] / $bands}] [join $band_cells /] [join $band_flops /] $empty]

finish spares
