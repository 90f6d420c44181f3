# Final utilization of a partition
# usage: LEVEL=rsv_slc DATABASE=6_final.odb openroad -no_init -no_splash -exit scripts/targets/utilization.tcl

source [file join [file dirname [info script]] common.tcl]
require_env utilization {LEVEL DATABASE}
set level $::env(LEVEL)

set targets {
  rsv_slc 52
  rsv_sch 56
}
# The requirement gives a single figure, so we take two points either way (about 4% of the cell area) as meeting it.
set tolerance 2.0

if {![dict exists $targets $level]} {
  fail "$level utilization: no target for this level"
  finish utilization
}
set target [dict get $targets $level]
set block [open_block $::env(DATABASE)]
if {$block eq ""} {
  fail "$level utilization: cannot read $::env(DATABASE)"
  finish utilization
}

# logic cells and macros over the core, as in check_floorplan.tcl
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [physical_only $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
if {$core_area <= 0} {
  fail "$level utilization: the database has no core area"
  finish utilization
}
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%s utilization %.1f%% (%.0f of %.0f um2), target %d%% +/- %.0f" $level $utilization $cell_area $core_area $target $tolerance]

finish utilization
