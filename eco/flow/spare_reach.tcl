# Spare groups near the registers that a respin changes

read_db $::env(RSV_ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the unit around the change, the changed registers, and every register
# that the patch reads or writes
set changed_names {}
set patch_names {}
set anchors [open $::env(RSV_ECO_ANCHORS)]
foreach line [split [string trim [read $anchors]] "\n"] {
  if {[lindex $line 0] eq "output" && [lindex $line 2] eq "d"} {
    lappend changed_names [lindex $line 3]
  }
  if {[lindex $line 2] in {d qn}} {
    lappend patch_names [lindex $line 3]
  }
}
close $anchors

set targets [dict create unit {} changed {} patch {}]
foreach inst [$block getInsts] {
  set name [string map {"\\" ""} [$inst getName]]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set register [lindex [split $name "\$"] 0]
  if {[string match $::env(RSV_ECO_UNIT) $name]} {
    dict lappend targets unit [centre [$inst getBBox]]
  }
  if {$register in $changed_names} {
    dict lappend targets changed [centre [$inst getBBox]]
  }
  if {$register in $patch_names} {
    dict lappend targets patch [centre [$inst getBBox]]
  }
}

# spare groups, each at its tie cell
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_tie$} [$inst getName] -> group]} {
    dict set groups $group [centre [$inst getBBox]]
  }
}
if {[dict size $groups] == 0} {
  utl::error FLW 997 "no spare groups in $::env(RSV_ECO_BASE_ODB)"
}

set out [open $::env(RSV_ECO_REACH) w]
dict for {target points} $targets {
  if {[llength $points] == 0} {
    utl::error FLW 998 "no register for $target ($::env(RSV_ECO_UNIT), changed $changed_names)"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set middle [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  set distances {}
  dict for {group point} $groups {
    lappend distances [list $group [expr {(abs([lindex $point 0] - [lindex $middle 0]) + abs([lindex $point 1] - [lindex $middle 1])) / $dbu}]]
  }
  set distances [lsort -real -index 1 $distances]
  set counts {}
  foreach radius {10 20 40} {
    set count 0
    foreach entry $distances {
      if {[lindex $entry 1] <= $radius} {
        incr count
      }
    }
    lappend counts "$count within $radius um"
  }
  puts $out [format "%s: %d registers, middle at (%.1f, %.1f) um, %s" $target [llength $points] \
    [expr {[lindex $middle 0] / $dbu}] [expr {[lindex $middle 1] / $dbu}] [join $counts ", "]]
  foreach entry [lrange $distances 0 11] {
    puts $out [format "  spare_%s %6.1f um" {*}$entry]
  }
}
close $out
utl::info FLW 999 "spare reach written to $::env(RSV_ECO_REACH)"
