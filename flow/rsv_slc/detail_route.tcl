# Banks onto the M4 tracks

# The floorplan keeps the banks flush with the core's north edge, which puts
# their M4 pins 12 nm off the M4 tracks. The router then finds only via
# access to them and crowds M5 along the pin column (run route-slc-2), so each
# bank drops onto the track grid before detailed routing. The keep-out rows
# are 2 um away, so nothing else moves.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $m4]
set track_origin [lindex [$grid getGridY] 0]
set pitch [expr {[lindex [$grid getGridY] 1] - $track_origin}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set offset [expr {($centre - $track_origin) % $pitch}]
  if {$offset} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $offset}]
    $inst setPlacementStatus FIRM
    utl::info FLW 975 "[$inst getName] moved down [expr {$offset / double([$block getDbUnitsPerMicron])}] um onto the M4 tracks"
  }
}
