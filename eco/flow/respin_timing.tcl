# Setup and hold at the changed logic, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl

# One corner is loaded at a time, as sign-off does, so that no clock latency
# mixes the slow and fast libraries.
set corner $::env(RSV_ECO_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach liberty $libraries {
  read_liberty $liberty
}
read_db $::env(RSV_ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(RSV_ECO_SDC)
set_propagated_clock [all_clocks]

# A database without detailed routes is timed on placement estimates, and
# so is its base when the two are to be compared.
if {$::env(RSV_ECO_SPEF) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(RSV_ECO_SPEF)
}

set block [ord::get_db_block]

# endpoint groups: the unit around the change, the changed registers, and
# the spare flops that now hold state
proc d_pins {instances} {
  set pins {}
  foreach inst $instances {
    set pin [get_pins -quiet "[$inst getName]/D"]
    if {$pin eq ""} {
      utl::error FLW 995 "no D pin found for [$inst getName]"
    }
    lappend pins $pin
  }
  return $pins
}

set unit {}
set changed {}
set spares {}
set changed_names {}
set anchors [open $::env(RSV_ECO_ANCHORS)]
foreach line [split [string trim [read $anchors]] "\n"] {
  if {[lindex $line 0] eq "output" && [lindex $line 2] eq "d"} {
    lappend changed_names [lindex $line 3]
  }
}
close $anchors
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {"\\" ""} [$inst getName]]
  if {[string match $::env(RSV_ECO_UNIT) $name]} {
    lappend unit $inst
  }
  if {[lindex [split $name "\$"] 0] in $changed_names} {
    lappend changed $inst
  }
  set clock [[$inst findITerm CLK] getNet]
  if {[string match spare_* $name] && $clock ne "NULL" && ![string match spare_* [$clock getName]]} {
    lappend spares $inst
  }
}
if {[llength $unit] == 0 || [llength $changed] == 0} {
  utl::error FLW 996 "no register matches $::env(RSV_ECO_UNIT) or the changed registers"
}

set out [open $::env(RSV_ECO_TIMING) w]
puts $out "# corner group endpoints setup_ps hold_ps"
foreach {group instances} [list unit $unit changed $changed spares $spares] {
  if {[llength $instances] == 0} {
    puts $out "$corner $group 0 - -"
    continue
  }
  set pins [d_pins $instances]
  set setup ""
  set hold ""
  foreach pin $pins {
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if {[string is double -strict $pin_setup] && ($setup eq "" || $pin_setup < $setup)} {
      set setup $pin_setup
    }
    if {[string is double -strict $pin_hold] && ($hold eq "" || $pin_hold < $hold)} {
      set hold $pin_hold
    }
  }
  if {$setup eq "" || $hold eq ""} {
    utl::error FLW 997 "the $group group has no constrained D pin at the $corner corner"
  }
  puts $out [format "%s %s %d %.1f %.1f" $corner $group [llength $pins] $setup $hold]
}
close $out

# worst paths into the unit and the changed registers, for the record
report_checks -path_delay max -to [d_pins $unit] -digits 1 -fields {fanout cap}
report_checks -path_delay max -to [d_pins $changed] -digits 1 -fields {fanout cap}
report_checks -path_delay min -to [d_pins $changed] -digits 1
