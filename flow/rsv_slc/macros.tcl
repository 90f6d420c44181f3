# Reorder-bank macros

# The two banks sit flush with the north core edge, both unrotated (R0), so
# that both have their pins on their west edge: the west bank's face the
# resolve, which writes it, the east bank's face the channel between the two.
# The drain's read data leave the west bank over it on M6. Both banks stand on
# one 0.432 um grid from the core's west edge, where the sites (0.054), the M3
# tracks (0.036) and the M5 tracks (0.048) all repeat, so that every pin sits
# in the same place among the tracks. A mirrored (MY) west bank, off that grid,
# left the router no path to its pins (DRT-0255, run slice-route-1). The
# channel leaves 14.4 um of rows between the keep-outs, because shorter rows
# get no tap.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {[llength $banks] != 2} {
  utl::error FLW 910 "expected two fakeregfile_128x64 banks, found [llength $banks]"
}
set banks [lsort -dictionary -index 0 $banks]

set master [[lindex $banks 0 1] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set channel [expr {14.5 + 2 * $::env(MACRO_ROWS_HALO_X)}]

# the channel's centre lies at 60% of the core width, between resolve and read-ahead
set grid 0.432
set channel_centre [expr {$core_left + 0.60 * $core_width}]
set west_left [expr {$channel_centre - $channel / 2 - $bank_width}]
set west_left [expr {$core_left + round(($west_left - $core_left) / $grid) * $grid}]
set east_left [expr {$west_left + $bank_width + $channel}]
set east_left [expr {$core_left + round(($east_left - $core_left) / $grid) * $grid}]
set bottom [expr {$core_top - $bank_height}]

place_macro -macro_name [lindex $banks 0 0] -location [list $west_left $bottom] -orientation R0 -exact
place_macro -macro_name [lindex $banks 1 0] -location [list $east_left $bottom] -orientation R0 -exact
foreach bank $banks {
  [lindex $bank 1] setPlacementStatus FIRM
}
