# Partition placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]

# Origins go on a 0.576 um grid in x and 0.192 um in y. Both are common
# multiples of the M3 to M7 track pitches, so every partition pin and strap
# lands on a top track.
set x_grid 0.576
set y_grid 0.192

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set slices {}
set scheduler {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rsv_slc { lappend slices [list [$inst getName] $inst] }
    rsv_sch { set scheduler $inst }
  }
}
set slices [lsort -dictionary -index 0 $slices]
if { [llength $slices] != 4 || $scheduler == "" } {
  utl::error FLW 901 "expected four rsv_slc and one rsv_sch instance, found [llength $slices] and [llength $scheduler]"
}

set slice_master [[lindex $slices 0 1] getMaster]
set slice_width [expr {[$slice_master getWidth] / $dbu}]
set slice_height [expr {[$slice_master getHeight] / $dbu}]
set sch_width [expr {[[$scheduler getMaster] getWidth] / $dbu}]
set sch_height [expr {[[$scheduler getMaster] getHeight] / $dbu}]

# Slice column, u_slc0 at the north. The lane above u_slc0 holds the cells
# that drive its clock, reset and scan pins on its north edge. The column's
# foot is snapped, and the pitch is whole grid steps, so every slice origin
# stays on the grid whatever the slice height.
set slice_x [snap_up [expr {$core_left + $::env(TOP_STRIP_WIDTH)}] $x_grid]
set slice_pitch [snap_up [expr {$slice_height + $::env(TOP_SLICE_CHANNEL)}] $y_grid]
set slice_channel [expr {$slice_pitch - $slice_height}]
set column_height [expr {3 * $slice_pitch + $slice_height}]
set column_bottom [snap_down [expr {$die_top - $::env(TOP_NORTH_LANE) - $column_height}] $y_grid]
set column_top [expr {$column_bottom + $column_height}]
if { $column_bottom < $core_bottom } {
  utl::error FLW 902 "slice column of [format %.3f $column_height] um does not fit under the north lane"
}

set index 0
foreach entry $slices {
  set y [expr {$column_bottom + (3 - $index) * $slice_pitch}]
  place_macro -macro_name [lindex $entry 0] -location [list $slice_x $y] -orientation R0 -exact
  incr index
}

# Rows under the column
# The column's foot leaves one row between the core edge and the slices'
# halo. No strap of the grid reaches it, and the cells there drew their
# supply along 80 um of rail (2.1% of drop on VSS in signoff-top-3), so that
# row is cut under the column.
set foot [expr {$column_bottom - $::env(MACRO_ROWS_HALO_Y)}]
if { $foot - $core_bottom < 1.0 } {
  set cut_left [expr {round(($slice_x - $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
  set cut_right [expr {round(($slice_x + $slice_width + $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] > round($foot * $dbu) } continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {($cut_left - [$box xMin]) / $step}]
    set east_x [expr {[$box xMin] + (($cut_right - [$box xMin] + $step - 1) / $step) * $step}]
    set east_sites [expr {([$box xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
    }
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $step
    }
    utl::info FLW 905 "row $name cut under the slice column"
  }
}

# SCH across the write-mux channel from the column, centred on it
set sch_x [snap_up [expr {$slice_x + $slice_width + $::env(TOP_MUX_CHANNEL)}] $x_grid]
set sch_y [snap_down [expr {$column_bottom + ($column_height - $sch_height) / 2}] $y_grid]
set east_lane [expr {$die_right - $sch_x - $sch_width}]
if { $east_lane < $::env(TOP_EAST_LANE) } {
  utl::error FLW 904 "east lane of [format %.3f $east_lane] um is narrower than $::env(TOP_EAST_LANE) um"
}
place_macro -macro_name [$scheduler getName] -location [list $sch_x $sch_y] -orientation R0 -exact

# Channel limits
set mux_channel [expr {$sch_x - $slice_x - $slice_width}]
set row_halo [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
foreach {label width} [list "slice channel" $slice_channel "write-mux channel" $mux_channel] {
  if { $width > $::env(TOP_CHANNEL_LIMIT) || $width <= $row_halo } {
    utl::error FLW 903 "$label of [format %.3f $width] um is outside ($row_halo, $::env(TOP_CHANNEL_LIMIT)\]"
  }
}

foreach inst [concat [lmap entry $slices {lindex $entry 1}] $scheduler] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "partition %-8s %-8s x %8.3f to %8.3f  y %8.3f to %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
    [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
puts [format "west strip %.3f um, slice channels %.3f um, write-mux channel %.3f um, east lane %.3f um, north lane %.3f um" \
  [expr {$slice_x - $core_left}] $slice_channel $mux_channel $east_lane [expr {$die_top - $column_top}]]
