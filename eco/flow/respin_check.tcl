# Design rules around the respun nets, and antennas, with every net routed

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RSV_ECO_CHECK_ODB)
set block [ord::get_db_block]

# Region of every net that the respin routed so far
set touched {}
set file [open $::env(RSV_ECO_TOUCHED)]
foreach name [split [string trim [read $file]]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 996 "no net $name in $::env(RSV_ECO_CHECK_ODB)"
  }
  lappend touched $net
}
close $file
set margin 2000
set x0 ""
foreach net $touched {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set die [$block getDieArea]
set x0 [expr {max([$die xMin], $x0 - $margin)}]
set y0 [expr {max([$die yMin], $y0 - $margin)}]
set x1 [expr {min([$die xMax], $x1 + $margin)}]
set y1 [expr {min([$die yMax], $y1 + $margin)}]

# A check of the whole slice at once ran out of memory (38 GB), so the
# region is checked in overlapping tiles. The router keeps no corner or
# end-of-line spacing to the shapes of special nets, so this check runs once
# the held nets are plain nets again.
set step 12000
set overlap 1000
set found [dict create]
set tiles 0
for {set x $x0} {$x < $x1} {incr x $step} {
  for {set y $y0} {$y < $y1} {incr y $step} {
    set report $::env(REPORTS_DIR)/respin_drc_tile.rpt
    file delete $report
    drt::check_drc -box [list [expr {$x - $overlap}] [expr {$y - $overlap}] \
      [expr {min($x1, $x + $step) + $overlap}] [expr {min($y1, $y + $step) + $overlap}]] -output_file $report
    if {![file exists $report]} {
      utl::error FLW 997 "check_drc wrote no report for the tile at $x $y"
    }
    set file [open $report]
    set text [read $file]
    close $file
    foreach {- type sources layer_box} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
      dict set found "$type|$layer_box" $sources
    }
    incr tiles
  }
}

# Violations among held nets alone were there before the respin, since
# those shapes did not change. The rest are the respin's.
set names [lmap net $touched {$net getName}]
set new {}
set own_sources {}
set old 0
dict for {key sources} $found {
  set own 0
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![string match net:* $source] || [string range $source 4 end] in $names} {
      set own 1
    }
  }
  if {$own} {
    lassign [split $key |] type layer_box
    lappend new "$type: $sources: $layer_box"
    lappend own_sources $sources
  } else {
    incr old
  }
}
set report [open $::env(REPORTS_DIR)/respin_violations.txt w]
puts $report [join $new "\n"]
close $report

# violations that the router itself left in this attempt
set count_file [open $::env(REPORTS_DIR)/respin_router.txt]
set router [string trim [read $count_file]]
close $count_file
if {$router > 0} {
  set file [open $::env(REPORTS_DIR)/respin_drc.rpt]
  foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} [read $file]] {
    lappend own_sources $sources
  }
  close $file
}

# Both nets of each miss are routed again in the next attempt, so that the
# router sees the rule between them. Special nets stay as they are.
set next {}
foreach sources $own_sources {
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend next [$net getName]
    }
  }
}
set next [lsort -unique $next]
set next_file [open $::env(RSV_ECO_NEXT) w]
puts $next_file [join $next "\n"]
close $next_file

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/respin_antennas.log]
utl::info FLW 998 "respun region ([expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]) to\
  ([expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]) um in $tiles tiles:\
  [llength $new] design rule violations on respun nets, $old among held nets alone;\
  $router router violations; $antennas antenna violations;\
  [llength $next] nets to route again"
if {[llength $new] > 0 || $router > 0 || $antennas > 0} {
  utl::error FLW 999 "the respun routing breaks [llength $new] design rules, $router router rules\
    and $antennas antenna rules"
}
