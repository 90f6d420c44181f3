# Flat mean clock arrival of each partition's registers and of the top's own, one corner

set corner $::env(RSV_TAP_CORNER)
set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM
set suffix [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $nldm/asap7sc7p5t_[format $group $vt $suffix]
  }
}
read_liberty $nldm/fakeregfile_128x64.lib

# netlists and parasitics
lassign $::env(RSV_TAP_TOP) top_netlist top_spef
read_verilog $top_netlist
set spef_of {}
foreach {module netlist spef} $::env(RSV_TAP_PARTITIONS) {
  read_verilog $netlist
  dict set spef_of $module $spef
}
link_design -no_black_boxes rsv_top
read_spef $top_spef
set instances {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} continue
  set name [get_full_name $cell]
  read_spef -path $name [dict get $spef_of [get_property $cell ref_name]]
  lappend instances $name
}
if {![llength $instances]} {
  puts "FAIL no partition instance linked"
  exit 1
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(RSV_TAP_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# mean arrival per level
proc arrival {pin side} {
  set times {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      lappend times [expr {1e12 * [[$paths next] arrival]}]
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {$side eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
}
set sum {}
set count {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set early [arrival $pin min]
  set late [arrival $pin max]
  if {$early eq "" || $late eq ""} continue
  set level top
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  if {$first in $instances} {
    set level $first
  }
  dict incr count $level
  if {![dict exists $sum $level]} {
    dict set sum $level 0.0
  }
  dict set sum $level [expr {[dict get $sum $level] + ($early + $late) / 2}]
}
foreach level [list top {*}$instances] {
  if {![dict exists $count $level]} {
    puts "FAIL no clocked register in $level"
    exit 1
  }
  puts [format "mean %s %.2f %d" $level [expr {[dict get $sum $level] / [dict get $count $level]}] [dict get $count $level]]
}

# pad stages in front of the partitions' clock pins
foreach pad [get_cells -quiet clk_pad_*] {
  set input [arrival [get_pins [get_full_name $pad]/A] max]
  set output [arrival [get_pins [get_full_name $pad]/Y] max]
  if {$input ne "" && $output ne ""} {
    puts [format "stage %s %.2f" [get_full_name $pad] [expr {$output - $input}]]
  }
}
puts "DONE"
