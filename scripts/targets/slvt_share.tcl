# SLVT share of every level and of the whole block
# usage: DATABASES="top.odb slc.odb sch.odb" openroad -no_init -no_splash -exit scripts/targets/slvt_share.tcl

source [file join [file dirname [info script]] common.tcl]
require_env slvt_share {DATABASES}

set limit 25.0
# kit macros, which hold no standard cells
set macros {fakeregfile_*}

# Fill, decap and tap cells are left out, because the filler step picks their
# Vt to close gaps and they carry no logic.
set counts {}
foreach path $::env(DATABASES) {
  set block [open_block $path]
  if {$block eq ""} {
    fail "SLVT cannot read $path"
    continue
  }
  set name [$block getName]
  set cells 0
  set slvt 0
  set placed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr placed [$master getName]
      continue
    }
    if {[physical_only $master]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    fail "SLVT $name: no standard cells in $path"
    continue
  }
  dict set counts $name [list $cells $slvt $placed]
  verdict [expr {100.0 * $slvt / $cells <= $limit}] \
    [format "SLVT %s %d of %d cells, %.1f%%, limit %.0f%%" $name $slvt $cells [expr {100.0 * $slvt / $cells}] $limit]
}

# Whole block: every level's cells times the number of its placements. A
# level that no other database places counts once. A placed partition without
# a database of its own leaves the sum incomplete.
set placements {}
dict for {name entry} $counts {
  dict for {master copies} [lindex $entry 2] {
    dict incr placements $master $copies
  }
}
set missing {}
dict for {master copies} $placements {
  if {[dict exists $counts $master]} {
    continue
  }
  set macro 0
  foreach pattern $macros {
    if {[string match $pattern $master]} {
      set macro 1
    }
  }
  if {!$macro} {
    lappend missing $master
  }
}
if {[dict size $counts] > 1 || [llength $missing]} {
  set cells 0
  set slvt 0
  set terms {}
  dict for {name entry} $counts {
    set copies [expr {[dict exists $placements $name] ? [dict get $placements $name] : 1}]
    incr cells [expr {$copies * [lindex $entry 0]}]
    incr slvt [expr {$copies * [lindex $entry 1]}]
    lappend terms "$copies x $name"
  }
  if {[llength $missing]} {
    fail "SLVT sum: no readable database for [join $missing {, }]"
  } else {
    verdict [expr {100.0 * $slvt / $cells <= $limit}] \
      [format "SLVT sum (%s) %d of %d cells, %.1f%%, limit %.0f%%" [join $terms {, }] $slvt $cells [expr {100.0 * $slvt / $cells}] $limit]
  }
}

finish slvt_share
