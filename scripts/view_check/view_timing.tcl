# Boundary pin slack through the Liberty views, one mode, corner and reading a session

set project [file normalize [file join [file dirname [info script]] ../..]]

foreach name {VIEW_MODE VIEW_CORNER VIEW_READING VIEW_OUT VIEW_RUN} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set reading $::env(VIEW_READING)
set out $::env(VIEW_OUT)
file mkdir [file dirname $out]
set stream [open $out.partial w]
puts $stream "run $::env(VIEW_RUN)"
puts $stream "session $reading $mode $corner"
set started [clock milliseconds]

proc fail {message} {
  puts "FAIL $message"
  puts $::stream "fail $message"
  close $::stream
  file rename -force $::out.partial $::out
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# standard cells of one corner
set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM
switch $corner {
  slow { set suffix SS }
  fast { set suffix FF }
  default { fail "corner $corner is neither slow nor fast" }
}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $nldm/asap7sc7p5t_[format $group $vt $suffix]
  }
}

# views and netlist
if {$reading eq "top"} {
  lassign $::env(VIEW_TOP) netlist spef
  foreach {module view} $::env(VIEW_PARTITIONS) {
    read_file $view
    if {[catch {read_liberty $view} message]} {
      fail "$view could not be read: $message"
    }
    puts $stream "view $module $view"
  }
  read_file $netlist
  read_verilog $netlist
  set design rsv_top
} elseif {$reading eq "engine"} {
  set view $::env(VIEW_ENGINE)
  set text [read_file $view]
  if {[catch {read_liberty $view} message]} {
    fail "$view could not be read: $message"
  }
  puts $stream "view rsv_top $view"

  # The engine's view is placed alone in a shell with the same ports.
  set widths {}
  foreach {- name from to} [regexp -all -inline {type \("([^"]+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
    dict set widths $name [list $from $to]
  }
  set ports {}
  set declarations {}
  set pattern {^    (bus|pin)\("([^"]+)"\) \{\n(?:      bus_type : (\S+);\n)?      direction : (\w+);}
  foreach {- kind name type direction} [regexp -all -inline -line $pattern $text] {
    if {$name in {VDD VSS} || [string first {[} $name] >= 0} continue
    set range ""
    if {$kind eq "bus"} {
      if {![dict exists $widths $type]} {
        fail "bus $name of $view has no type $type"
      }
      lassign [dict get $widths $type] from to
      set range "\[$from:$to\] "
    }
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  }
  if {![llength $ports]} {
    fail "no pin found in $view"
  }
  set netlist [file rootname $out].shell.v
  set file [open $netlist w]
  puts $file "module rsv_top_shell ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "  rsv_top u_engine ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $file endmodule
  close $file
  read_verilog $netlist
  set design rsv_top_shell
} else {
  fail "reading $reading is neither top nor engine"
}
if {[catch {link_design -no_black_boxes $design} message] || [catch {current_design} linked] || $linked ne $design} {
  fail "link of $design failed, see the warnings in the log"
}
if {$reading eq "top"} {
  if {[catch {read_spef $spef} message]} {
    fail "$spef could not be read: $message"
  }
  puts $stream "spef rsv_top $spef"
}

# on-chip variation, as in flat timing
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Alone, the engine has no register for the port budgets to count from, and
# its view's arcs count from its clock pin. Every port delay is therefore
# moved by the clock arrival at the register that flat timing took as the
# reference, later for an input and earlier for an output, and its
# reference pin is dropped.
if {$reading eq "engine"} {
  lassign $::env(VIEW_REFERENCE) reference early late
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at the flat reference pin: '$::env(VIEW_REFERENCE)'"
  }
  puts $stream "reference $reference $early $late"
  proc shifted_delay {command sign arguments} {
    set kept {}
    set side ""
    set delay ""
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word eq "-reference_pin"} {
        incr index
        continue
      }
      if {$word eq "-clock"} {
        lappend kept $word [lindex $arguments [incr index]]
        continue
      }
      if {$word in {-max -min}} {
        set side $word
      }
      if {$delay eq "" && [string is double -strict $word]} {
        set delay $word
        lappend kept [expr {$word + $sign * ($side eq "-min" ? $::early : $::late)}]
        continue
      }
      lappend kept $word
    }
    if {$side eq "" || $delay eq ""} {
      fail "$command $arguments names no -max or -min, or no delay"
    }
    uplevel 1 [list ::view_check::$command {*}$kept]
  }
  namespace eval ::view_check {}
  rename ::set_input_delay ::view_check::set_input_delay
  rename ::set_output_delay ::view_check::set_output_delay
  proc ::set_input_delay {args} { shifted_delay set_input_delay 1 $args }
  proc ::set_output_delay {args} { shifted_delay set_output_delay -1 $args }
}

# constraints
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$project/constraints/rsv_top.sdc"}]
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc could not be read in mode $mode: $message"
}
set_propagated_clock [all_clocks]
write_sdc [file rootname $out].sdc

# slack at the boundary
source $project/scripts/view_check/boundary_slack.tcl
boundary_crpr_off $stream
if {$reading eq "top"} {
  set count 0
  foreach cell [get_cells *] {
    set module [get_property $cell ref_name]
    if {$module ni {rsv_slc rsv_sch}} continue
    if {[get_property $cell is_hierarchical]} {
      fail "[get_full_name $cell] is linked as a netlist, not as its view"
    }
    puts $stream "instance [get_full_name $cell] $module"
    foreach pin [get_pins [get_full_name $cell]/*] {
      if {[get_property $pin lib_pin_name] in {VDD VSS}} continue
      write_boundary_slack $stream [get_full_name $pin] [get_property $pin direction] [list $pin]
    }
    incr count
  }
  if {$count != 5} {
    fail "$count partition instances found in rsv_top, 5 expected"
  }
} else {
  foreach port [get_ports *] {
    write_boundary_slack $stream [get_full_name $port] [get_property $port direction] [list [sta::get_port_pin $port]]
  }
  report_checks -path_delay max -from [all_inputs] -format full_clock_expanded -digits 2 > [file rootname $out].in_setup.rpt
  report_checks -path_delay min -to [all_outputs] -format full_clock_expanded -digits 2 > [file rootname $out].out_hold.rpt
}
puts $stream "seconds [expr {([clock milliseconds] - $started) / 1000.0}]"
puts $stream done
close $stream
file rename -force $out.partial $out
