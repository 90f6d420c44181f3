# After the top's clock tree: the partitions' spine, balanced against the registers

source $::env(TOP_FLOW_DIR)/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set spine_master [$db findMaster BUFx12f_ASAP7_75t_L]
set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
set spacing [expr {45 * $dbu}]

proc rsv_add_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Buffers every `spacing` along a polyline; returns each buffer's output net
# with its position
proc rsv_buffer_line {master stem points spacing input_net} {
  set nodes {}
  set net $input_net
  set carried [expr {$spacing / 2}]
  set index 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at [expr {$spacing - $carried}]
    while {$at <= $length} {
      set fraction [expr {double($at) / $length}]
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
      set net [rsv_add_buffer $master "${stem}_$index" $x $y $net]
      lappend nodes [list $net $x $y]
      incr index
      set at [expr {$at + $spacing}]
    }
    set carried [expr {$length - ($at - $spacing)}]
  }
  return $nodes
}

proc rsv_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves a pin behind `count` pad buffers placed next to it
proc rsv_pad {master stem count iterms} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  lassign [rsv_pin_center [lindex $iterms 0]] x y
  set start 0
  while {[$block findInst "${stem}_$start"] ne "NULL"} {
    incr start
  }
  for {set index $start} {$index < $start + $count} {incr index} {
    set net [rsv_add_buffer $master "${stem}_$index" $x $y $net]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Takes the last `count` pad buffers of a chain off again
proc rsv_unpad {stem count} {
  set block [ord::get_db_block]
  set last 0
  while {[$block findInst "${stem}_$last"] ne "NULL"} {
    incr last
  }
  for {set index [expr {$last - 1}]} {$index >= max(0, $last - $count)} {incr index -1} {
    set buffer [$block findInst "${stem}_$index"]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Offsets of each partition (its pin arrival plus own latency) from the mean
# arrival of the top's registers, averaged over the corners, in ps
proc rsv_partition_offsets {latency} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set registers {}
  foreach inst [$block getInsts] {
    if {![top_clock_is_register $inst] || [string match spare_* [$inst getName]]} continue
    lappend registers [sta::find_pin "[$inst getName]/CLK"]
  }
  set offsets {}
  foreach corner $::env(CORNERS) {
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [top_clock_pin_arrival $pin $corner]}]
    }
    set mean [expr {$sum / [llength $registers]}]
    foreach name $::rsv_partition_clock_pins {
      set inst [$block findInst $name]
      set arrival [top_clock_pin_arrival [sta::find_pin "$name/clk"] $corner]
      set off [expr {$arrival + [dict get $latency [[$inst getMaster] getName] $corner] - $mean}]
      dict lappend offsets $name $off
      utl::info FLW 991 [format "%s %s: pin %.1f ps, registers' mean %.1f ps, offset %+.1f ps" $name $corner $arrival $mean $off]
    }
  }
  set result {}
  dict for {name values} $offsets {
    dict set result $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $result
}

# spine: west along the north lane, then down the west strip by the slices'
# clock pins, with branches to pins further away
set clock_net [$block findNet clk]
set port [$block findBTerm clk]
set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set column_left [$core xMax]
set lowest [$core yMax]
foreach name $::rsv_partition_clock_pins {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "rsv_slc"} {
    set column_left [expr {min($column_left, [[$inst getBBox] xMin])}]
    set lowest [expr {min($lowest, [lindex [rsv_pin_center [$inst findITerm clk]] 1])}]
  }
}
set lane_y [expr {[$core yMax] - int(1.5 * $dbu)}]
set strip_x [expr {$column_left - 3 * $dbu}]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set nodes [rsv_buffer_line $spine_master clk_spine \
  [list [list $port_x $lane_y] [list $strip_x $lane_y] [list $strip_x $lowest]] $spacing $clock_net]

foreach name $::rsv_partition_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  lassign [rsv_pin_center $pin] pin_x pin_y
  set nearest ""
  set best -1
  foreach node $nodes {
    lassign $node net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $node
    }
  }
  lassign $nearest net x y
  if {$best > 30 * $dbu} {
    set branch [rsv_buffer_line $spine_master "clk_spine_[string map {u_ {}} $name]" \
      [list [list $x $y] [list $pin_x $y] [list $pin_x $pin_y]] $spacing $net]
    if {[llength $branch]} {
      set net [lindex $branch end 0]
    }
  }
  $pin connect $net
}
detailed_placement

# Balance: the registers go later until the latest partition is a little
# early, then each partition is padded up to the registers' mean. A BUFx4
# stage gives about 25 ps at SS and 14 ps at FF, and the offsets are
# averages of the two corners.
set latency [top_clock_view_latency]
set stage_delay 19.5
set register_loads {}
foreach iterm [$clock_net getITerms] {
  if {![string match clk_spine_* [[$iterm getInst] getName]]} {
    lappend register_loads $iterm
  }
}
set offsets [rsv_partition_offsets $latency]
set late [tcl::mathfunc::max {*}[dict values $offsets]]
if {$late > -5.0} {
  set count [expr {int(ceil(($late + 5.0) / $stage_delay))}]
  rsv_pad $pad_master clk_register_pad $count $register_loads
  utl::info FLW 992 [format "registers padded by %d stages for a partition %+.1f ps from their mean" $count $late]
  detailed_placement
}
for {set round 0} {$round < 4} {incr round} {
  set offsets [rsv_partition_offsets $latency]
  set changed 0
  dict for {name off} $offsets {
    set stem "clk_pad_[string map {u_ {}} $name]"
    set count [expr {int(round(-$off / $stage_delay))}]
    if {$count > 0} {
      rsv_pad $pad_master $stem $count [list [[$block findInst $name] findITerm clk]]
    } elseif {$count < 0} {
      rsv_unpad $stem [expr {-$count}]
    }
    if {$count != 0} {
      utl::info FLW 993 [format "%s: %+d pad stages at %+.1f ps" $name $count $off]
      incr changed
    }
  }
  if {!$changed} break
  detailed_placement
}
set offsets [rsv_partition_offsets $latency]
global_connect

source $::env(FLOW_SCRIPTS)/common/post_cts.tcl
