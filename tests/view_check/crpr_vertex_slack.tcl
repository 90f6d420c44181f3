# OpenSTA's pin slack with and without CRPR, against the worst path through the pin
# usage: sta -no_init -exit tests/view_check/crpr_vertex_slack.tcl
#
# The view check reads each boundary pin's slack as OpenSTA's pin property
# with CRPR off (scripts/view_check/boundary_slack.tcl). This shows why on a
# small netlist: launch_far's path into merge/B is 200 ps later than
# launch_near's into merge/A, and with CRPR on OpenSTA keeps only the
# earlier at the merge, so the hold required time that reaches merge/B
# carries launch_near's CRPR credit (40 ps, two shared stages at 0.95 and
# 1.05) where launch_far's own path has none. The test passes when the
# property reads merge/B optimistic with CRPR on, and equal to the worst
# path through each pin with CRPR off; a change in OpenSTA that breaks
# either fails it.
set here [file dirname [info script]]
read_liberty $here/crpr_cells.lib
read_verilog $here/crpr_vertex_slack.v
link_design crpr_vertex_slack
create_clock -period 2000 -name clk [get_ports clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

set failures 0
proc reading {pin} {
  set property [get_property [get_pins $pin] slack_min]
  set paths [find_timing_paths -path_delay min -through [get_pins $pin]]
  if {[llength $paths] != 1} {
    puts "FAIL no hold path through $pin"
    incr ::failures
    return {0 0}
  }
  return [list $property [get_property [lindex $paths 0] slack]]
}

foreach crpr {1 0} {
  sta::set_crpr_enabled $crpr
  foreach pin {merge/A merge/B} {
    lassign [reading $pin] property path
    set gap [expr {$property - $path}]
    puts [format "crpr %s %-8s hold: pin property %8.2f ps, worst path %8.2f ps, property minus path %+.2f ps" \
      [expr {$crpr ? "on " : "off"}] $pin $property $path $gap]
    if {$crpr && $pin eq "merge/B"} {
      if {$gap < 39.0} {
        puts "FAIL with CRPR on, merge/B's property should read about 40 ps better than its path"
        incr failures
      }
    } elseif {!$crpr && abs($gap) > 0.01} {
      puts "FAIL with CRPR off, $pin's property should equal its worst path"
      incr failures
    }
  }
}
if {$failures} {
  puts "crpr_vertex_slack: FAIL ($failures)"
  exit 1
}
puts "crpr_vertex_slack: PASS"
