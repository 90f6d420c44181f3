# Flat timing of rsv_top with its partitions' own netlists, one mode and one corner a session
# usage: FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP="top.v top.spef" \
#   FLAT_PARTITIONS="rsv_slc slc.v slc.spef rsv_sch sch.v sch.spef" FLAT_OUT=dir [FLAT_RUN=id] \
#   sta -no_init -exit flat_timing.tcl

set project [file normalize [file join [file dirname [info script]] ../..]]
set top rsv_top

foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP FLAT_PARTITIONS FLAT_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set results [open $out/results.txt w]

proc record {args} {
  puts $::results [join $args " "]
  flush $::results
}

proc fail {message} {
  puts "FAIL $message"
  record fail $message
  close $::results
  exit 1
}

proc note {message} {
  puts "NOTE $message"
  record note $message
}

record session $mode $corner [clock format [clock seconds] -format %Y-%m-%dT%H:%M:%S]
# kept as a string, since expr would read a numeric identity as a float
if {[info exists ::env(FLAT_RUN)]} {
  record run $::env(FLAT_RUN)
} else {
  record run none
}
set started [clock milliseconds]
proc elapsed {} { expr {([clock milliseconds] - $::started) / 1000.0} }

# liberty of one corner
set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM
switch $corner {
  slow { set suffix SS }
  fast { set suffix FF }
  default { fail "corner $corner is neither slow nor fast" }
}
record corner $corner $suffix

# The standard cells come first, so that the session's units are their ps.
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $nldm/asap7sc7p5t_[format $group $vt $suffix]
  }
}

# The bank macro has a typical view only, read at both corners.
read_liberty $nldm/fakeregfile_128x64.lib
note "fakeregfile_128x64 is timed from its typical view at the $suffix corner, so paths through the bank are estimates"

# netlists
lassign $::env(FLAT_TOP) top_netlist top_spef
set partitions $::env(FLAT_PARTITIONS)
if {[llength $partitions] % 3 != 0} {
  fail "FLAT_PARTITIONS takes triples of module, netlist and SPEF: $partitions"
}
foreach netlist [list $top_netlist {*}[lmap {module netlist spef} $partitions {set netlist}]] {
  if {![file readable $netlist]} {
    fail "netlist $netlist is missing"
  }
  read_verilog $netlist
  record netlist $netlist
}

# Without -no_black_boxes an unknown module becomes an empty box and the
# paths through it vanish from every report. With it, link_design only warns
# and leaves no design, so the design is looked for afterwards.
if {[catch {link_design -no_black_boxes $top} message]} {
  fail "link of $top failed: $message"
}
if {[catch {current_design} linked] || $linked ne $top} {
  fail "link of $top failed, see the module named in the warnings of sta.log"
}

# partition instances
set instances {}
set module_of {}
set spef_of {}
foreach {module netlist spef} $partitions {
  dict set spef_of $module $spef
}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} continue
  set module [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {![dict exists $spef_of $module]} {
    fail "$name is a $module, which has no partition netlist"
  }
  set leaves [llength [get_cells $name/*]]
  if {$leaves == 0} {
    fail "$name ($module) has no cells: its netlist did not link"
  }
  lappend instances $name
  dict set module_of $name $module
  record instance $name $module $leaves
}
foreach module [dict keys $spef_of] {
  if {[lsearch -exact [dict values $module_of] $module] < 0} {
    fail "no instance of $module in $top"
  }
}
set leaf_count [expr {[llength [get_cells -hierarchical *]] - [llength $instances]}]
record cells $leaf_count
puts "linked $top: $leaf_count cells, [llength $instances] partitions ([elapsed] s)"

# parasitics
proc read_parasitics {level spef {path ""}} {
  if {$spef in {"" none}} {
    note "$level has no SPEF and is timed without wire parasitics: ESTIMATE"
    record estimate $level no_spef
    lappend ::estimates $level
    return
  }
  if {![file readable $spef]} {
    fail "SPEF $spef of $level is missing"
  }

  # Yosys names most nets _NNNNN_ in every module, so another level's SPEF
  # would annotate a good share of them with the wrong wires.
  set design ""
  set stream [open $spef]
  while {[gets $stream line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} break
  }
  close $stream
  set expected [expr {$path eq "" ? $::top : [dict get $::module_of $path]}]
  if {$design ne $expected} {
    fail "SPEF $spef of $level is of design '$design', not $expected"
  }
  if {$path eq ""} {
    set status [catch {read_spef $spef} message]
  } else {
    set status [catch {read_spef -path $path $spef} message]
  }
  if {$status} {
    fail "SPEF $spef of $level could not be read: $message"
  }
  record spef $level $spef
}

set estimates {}
read_parasitics top $top_spef
foreach name $instances {
  read_parasitics $name [dict get $spef_of [dict get $module_of $name]] $name
}
puts "parasitics read ([elapsed] s)"

# annotation coverage
# Drivers count once each: output pins of cells and the top's inputs. A
# driver that reaches no net (spare or dummy load outputs) is left out.
proc level_of {name} {
  foreach instance $::instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

set levels [list top {*}$instances]
foreach level $levels {
  dict set drivers $level 0
  dict set unannotated $level 0
  dict set partial $level 0
}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_leaf] && [$pin is_driver] && [$pin net] ne "NULL"} {
    dict incr drivers [level_of [get_full_name $pin]]
  }
}
dict incr drivers top [llength [all_inputs]]

set listing $out/unannotated.txt
report_parasitic_annotation -report_unannotated > $listing
set section ""
set stream [open $listing]
while {[gets $stream line] >= 0} {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    if {[string first / $name] < 0 || [[get_pins $name] net] ne "NULL"} {
      dict incr $section [level_of $name]
    }
  }
}
close $stream

foreach level $levels {
  set total [dict get $drivers $level]
  set missing [dict get $unannotated $level]
  set part [dict get $partial $level]
  set whole [expr {$total ? 100.0 * ($total - $missing - $part) / $total : 0.0}]
  set own [expr {$total ? 100.0 * ($total - $missing) / $total : 0.0}]
  record annotation $level [format %.2f $whole] [format %.2f $own] $total $missing $part
  dict set coverage $level [list $whole $own]
}
puts "annotation counted ([elapsed] s)"

# A net across a partition edge is only whole when both sides have a SPEF,
# so with a level left out the others are judged on their own nets.
set least 98.0
foreach level $levels {
  if {$level in $estimates} continue
  lassign [dict get $coverage $level] whole own
  set percent [expr {[llength $estimates] ? $own : $whole}]
  if {$percent < $least} {
    fail "only [format %.2f $percent]% of the drivers of $level are annotated from its SPEF (at least $least% expected)"
  }
}

# on-chip variation
# Mirrors the sign-off limits: 5% on cells and nets, and 10% on the bank
# macro, which the top's SDC leaves to the slice's own constraints.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# constraints
# The built tree is timed, so port budgets count from the mean arrival.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$project/constraints/$top.sdc"}]
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc could not be read in mode $mode: $message"
}
set_propagated_clock [all_clocks]
record sdc $sdc
write_sdc $out/constraints.sdc
puts "constraints read ([elapsed] s)"

# Port budgets count from the register nearest the mean clock arrival. Flat,
# that mean takes in every partition's registers as well as the top's.
set reference none
set stream [open $out/constraints.sdc]
while {[gets $stream line] >= 0} {
  if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} break
}
close $stream
record reference $reference

# unclocked registers
# A register without a clock has no check at all, so its slack reads clean.
# Spare flops have their clock tied off until a respin wires them, so a
# constant clock pin is counted apart.
set unclocked {}
set tied 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] > 0} continue
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
record unclocked [llength $unclocked] $tied
set stream [open $out/unclocked.txt w]
puts $stream [join $unclocked \n]
close $stream

# slack
# Every check that OpenSTA folds into max (setup, recovery, gating) and
# min (hold, removal) counts here. Port paths are grouped apart, because
# their budgets hang on the mean arrival, which flat is not sign-off's.
group_path -name from_ports -from [all_inputs]
group_path -name to_ports -to [all_outputs]
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  record slack $check [format %.2f $worst] [format %.2f $total] $violators
  set internal none
  set ports none
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[[get_property $path startpoint] is_top_level_port] || [[get_property $path endpoint] is_top_level_port]} {
      if {$ports eq "none" || $slack < $ports} { set ports $slack }
    } elseif {$internal eq "none" || $slack < $internal} {
      set internal $slack
    }
  }
  record split $check [expr {$internal eq "none" ? "none" : [format %.2f $internal]}] \
    [expr {$ports eq "none" ? "none" : [format %.2f $ports]}]
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 1 > $out/$check.rpt
  report_checks -path_delay $side -group_path_count 100 -format end -digits 1 > $out/${check}_endpoints.rpt
}
puts "slack found ([elapsed] s)"

# boundary pins
# Worst setup and hold slack at every partition pin and top-level port, for
# the comparison with the views (scripts/view_check). The reference pin's
# clock arrival goes with them, because a view instanced alone has no
# register to count the port budgets from.
source $project/scripts/view_check/boundary_slack.tcl
set stream [open $out/boundary.txt w]
puts $stream "run [expr {[info exists ::env(FLAT_RUN)] ? $::env(FLAT_RUN) : "none"}]"
puts $stream "session flat $mode $corner"
boundary_crpr_off $stream
if {$reference ne "none"} {
  set vertex [lindex [[get_pins $reference] vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set times {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      lappend times [[$paths next] arrival]
    }
    $paths finish
    if {![llength $times]} {
      fail "the reference pin $reference has no $side clock arrival"
    }
    lappend arrivals [format %.3f [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]]
  }
  puts $stream "reference $reference [join $arrivals]"
}
foreach name $instances {
  puts $stream "instance $name [dict get $module_of $name]"
  foreach pin [get_pins $name/*] {
    write_boundary_slack $stream [get_full_name $pin] [get_property $pin direction] [boundary_loads $pin]
  }
}
foreach port [get_ports *] {
  write_boundary_slack $stream [get_full_name $port] [get_property $port direction] [list [sta::get_port_pin $port]]
}
puts $stream done
close $stream
boundary_crpr_restore
puts "boundary slack written ([elapsed] s)"

# paths across partition edges
# Each partition's pins, clock aside, are a -through point, so a path that
# stays inside one partition is never listed.
set crossing_report $out/crossing.rpt
file delete $crossing_report
foreach name $instances {
  set edge {}
  foreach pin [get_pins $name/*] {
    if {[$pin port_name] ne "clk"} {
      lappend edge $pin
    }
  }
  foreach {check side} {setup max hold min} {
    set path ""
    foreach candidate [find_timing_paths -path_delay $side -through $edge -group_path_count 1] {
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    if {$path eq ""} {
      record crossing $name $check none
      continue
    }
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    record crossing $name $check [format %.2f $slack] $from $to
    puts "crossing $name $check [format %.2f $slack]"
    report_checks -path_delay $side -through $edge -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew capacitance fanout input_pin} -digits 1 >> $crossing_report
  }
}
puts "crossings found ([elapsed] s)"

record seconds [elapsed]
record done
close $results
