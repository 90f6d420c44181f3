# West strip and slice pin report for the placed top
#
# openroad -exit -threads 4 scripts/top_strip_report.tcl, with TOP_ODB set to
# a placed rsv_top database. Global routing runs afresh on the flow's layers.

if { ![info exists ::env(TOP_ODB)] || ![file exists $::env(TOP_ODB)] } {
  error "TOP_ODB must name a placed rsv_top database"
}
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Flow settings
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $value
  }
}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow rsv_top]]
source $flow_dir/fastroute.tcl

# Strip and slice column by query
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rsv_slc" } {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
if { [llength $slices] != 4 } {
  error "expected four rsv_slc instances, found [llength $slices]"
}
set core [$block getCoreArea]
set strip_left [$core xMin]
set strip_right [[[lindex $slices 0 1] getBBox] xMin]
set strip_bottom [$core yMax]
set strip_top [$core yMin]
foreach entry $slices {
  set box [[lindex $entry 1] getBBox]
  set strip_right [expr {min($strip_right, [$box xMin])}]
  set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
  set strip_top [expr {max($strip_top, [$box yMax])}]
}

# Global route
set report_dir [file dirname $::env(TOP_ODB)]
if { [info exists ::env(TOP_REPORT_DIR)] } {
  set report_dir $::env(TOP_REPORT_DIR)
}
set iterations 50
if { [info exists ::env(TOP_GRT_ITERATIONS)] } {
  set iterations $::env(TOP_GRT_ITERATIONS)
}
global_route -allow_congestion -congestion_iterations $iterations -verbose \
  -congestion_report_file $report_dir/top_congestion.rpt

# Overflow by gcell, from the grid that global routing leaves in the database
set grid [$block getGCellGrid]
set routing_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7 } {
    lappend routing_layers $layer
  }
}

# Overflow of each layer inside a box, in gcell tracks
proc box_overflow { left bottom right top } {
  upvar grid grid routing_layers routing_layers
  set result {}
  foreach layer $routing_layers {
    set overflow 0
    for {set i [$grid getXIdx $left]} {$i <= [$grid getXIdx [expr {$right - 1}]]} {incr i} {
      for {set j [$grid getYIdx $bottom]} {$j <= [$grid getYIdx [expr {$top - 1}]]} {incr j} {
        set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
        if { $excess > 0 } {
          set overflow [expr {$overflow + $excess}]
        }
      }
    }
    lappend result $overflow
  }
  return $result
}

# Regions: the strip, the channels between slices, the write-mux channel, the
# slice column itself (where only M7 is free) and the whole die
set die [$block getDieArea]
set column_right [[[lindex $slices 0 1] getBBox] xMax]
set sch_box [[$block findInst u_sch] getBBox]
set regions [list "west strip" [list $strip_left $strip_bottom $strip_right $strip_top]]
for {set k 0} {$k < 3} {incr k} {
  set upper [[lindex $slices $k 1] getBBox]
  set lower [[lindex $slices [expr {$k + 1}] 1] getBBox]
  lappend regions "channel below [lindex $slices $k 0]" [list $strip_right [$lower yMax] $column_right [$upper yMin]]
}
lappend regions "write-mux channel" [list $column_right [$sch_box yMin] [$sch_box xMin] [$sch_box yMax]]
foreach entry $slices {
  set box [[lindex $entry 1] getBBox]
  lappend regions "over [lindex $entry 0]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend regions "whole die" [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

puts "\nGlobal-route overflow by region (tracks summed over gcells)"
set header [format "%-26s" region]
foreach layer $routing_layers {
  append header [format " %8s" [$layer getName]]
}
puts "$header    total"
set totals [dict create]
foreach {name box} $regions {
  set line [format "%-26s" $name]
  set total 0
  foreach overflow [box_overflow {*}$box] {
    append line [format " %8.0f" $overflow]
    set total [expr {$total + $overflow}]
  }
  puts [format "%s %8.0f" $line $total]
  dict set totals $name $total
}
set strip_overflow [dict get $totals "west strip"]
set die_overflow [dict get $totals "whole die"]

# Pins on each slice's west edge, against every other track of their layer
puts "\nSlice west-edge pins"
puts [format "%-16s %6s %6s %6s %8s %10s %10s %14s" slice pins M4 M6 edge_um pins/um M4_share M6_share "densest 5 um"]
foreach entry $slices {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set edge [expr {[$box yMax] - [$box yMin]}]
  set count [dict create M4 0 M6 0 other 0]
  set positions {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if { [$geometry xMin] != 0 } {
          continue
        }
        set layer [[$geometry getTechLayer] getName]
        if { $layer ni {M4 M6} } {
          set layer other
        }
        dict incr count $layer
        lappend positions [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
      }
    }
  }
  set pins [llength $positions]
  set window [expr {round(5 * $dbu)}]
  set positions [lsort -integer $positions]
  set densest 0
  set first 0
  for {set last 0} {$last < $pins} {incr last} {
    while {[lindex $positions $last] - [lindex $positions $first] >= $window} {
      incr first
    }
    set densest [expr {max($densest, $last - $first + 1)}]
  }
  set edge_um [expr {$edge / $dbu}]
  set m4_tracks [expr {$edge_um / 0.048 / 2}]
  set m6_tracks [expr {$edge_um / 0.064 / 2}]
  puts [format "%-16s %6d %6d %6d %8.2f %10.2f %9.0f%% %9.0f%% %14d" [lindex $entry 0] $pins \
    [dict get $count M4] [dict get $count M6] $edge_um [expr {$pins / $edge_um}] \
    [expr {100.0 * [dict get $count M4] / $m4_tracks}] [expr {100.0 * [dict get $count M6] / $m6_tracks}] $densest]
  if { [dict get $count other] > 0 } {
    puts "  [dict get $count other] west-edge pins are on layers other than M4 and M6"
  }
}

puts [format "\nstrip_overflow %.0f" $strip_overflow]
puts [format "die_overflow %.0f" $die_overflow]
