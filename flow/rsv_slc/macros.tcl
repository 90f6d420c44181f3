# Reorder-bank macros

# The two banks sit flush with the north core edge with their pin edges facing
# each other across one channel. The resolve writes them from the west and the
# drain reads them to the read-ahead buffer in the east, and both buses reach
# the two banks from the shared channel. The channel leaves 14.5 um of rows
# between the keep-outs, because shorter rows get no tap.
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
set site_width 0.054
set channel_centre [expr {$core_left + 0.60 * $core_width}]
set west_left [expr {$channel_centre - $channel / 2 - $bank_width}]
set west_left [expr {$core_left + round(($west_left - $core_left) / $site_width) * $site_width}]
set east_left [expr {$west_left + $bank_width + $channel}]
set east_left [expr {$core_left + round(($east_left - $core_left) / $site_width) * $site_width}]
set bottom [expr {$core_top - $bank_height}]

# MY puts the west bank's pins on its east edge, R0 keeps the east bank's on its west edge.
place_macro -macro_name [lindex $banks 0 0] -location [list $west_left $bottom] -orientation MY -exact
place_macro -macro_name [lindex $banks 1 0] -location [list $east_left $bottom] -orientation R0 -exact
foreach bank $banks {
  [lindex $bank 1] setPlacementStatus FIRM
}
