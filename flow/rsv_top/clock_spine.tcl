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

# Offsets of each tap (its pin arrival plus the latency below it, less its
# target) from the mean arrival of the top's registers, averaged over the
# corners, in ps. A tap is a partition's clock pin or a landing gate's.
proc rsv_tap_offsets {taps} {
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
    dict for {name tap} $taps {
      set arrival [top_clock_pin_arrival [sta::find_pin [dict get $tap pin]] $corner]
      set off [expr {$arrival + [dict get $tap latency $corner] - [dict get $tap target] - $mean}]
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

# Connects a pin to the nearest spine buffer, through a branch of its own
# where that is more than 30 um away
proc rsv_tap_spine {pin nodes stem spine_master spacing} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
    set branch [rsv_buffer_line $spine_master $stem \
      [list [list $x $y] [list $pin_x $y] [list $pin_x $pin_y]] $spacing $net]
    if {[llength $branch]} {
      set net [lindex $branch end 0]
    }
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

# The builder joins clock gates far apart on one leaf net (the decoder's and
# the write mux's gates share one, 116 ps at FF once routed globally, against
# 70 ps estimated at placement). Long clock wires get repeaters first, so
# that the balance below rests on gate delay rather than on the wire
# estimate.
repair_clock_nets -max_wire_length 50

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

set taps {}
set latency [top_clock_view_latency]
foreach name $::rsv_partition_clock_pins {
  set inst [$block findInst $name]
  rsv_tap_spine [$inst findITerm clk] $nodes "clk_spine_[string map {u_ {}} $name]" $spine_master $spacing
  dict set taps $name [dict create pin $name/clk iterm [$inst findITerm clk] latency [dict get $latency [[$inst getMaster] getName]] target 0.0]
}
detailed_placement

# Landing taps: the L2 landing gates leave the register tree for the spine
# and are padded to arrive the plan's lead ahead of the registers' mean. The
# L2 inputs have a minimum delay of 0 at the mean, so an early capture
# clock there meets hold without a delay buffer on each of the 1,064 data
# and tag bits, and their setup budget leaves far more than the lead.
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach gate [$block getInsts] {
  if {![string match *u_landing_gate* [$gate getName]] || ![string match ICG* [[$gate getMaster] getName]]} continue
  set registers [top_clock_gated_registers $gate]
  if {![llength $registers]} {
    utl::error FLW 995 "clock spine: no register below [$gate getName]"
  }
  set below {}
  foreach corner $::env(CORNERS) {
    set gate_arrival [top_clock_pin_arrival [sta::find_pin "[$gate getName]/CLK"] $corner]
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [top_clock_pin_arrival [sta::find_pin "[$register getName]/CLK"] $corner]}]
    }
    dict set below $corner [expr {$sum / [llength $registers] - $gate_arrival}]
  }
  set stem "clk_spine_[regsub -all {[^A-Za-z0-9]+} [string map {u_ {}} [$gate getName]] _]"
  set old_driver [[$gate findITerm CLK] getNet]
  rsv_tap_spine [$gate findITerm CLK] $nodes $stem $spine_master $spacing
  dict set taps [$gate getName] [dict create pin "[$gate getName]/CLK" iterm [$gate findITerm CLK] latency $below target [expr {-$::top_clock_plan_landing_lead}]]
  utl::info FLW 996 [format "%s: %d registers, %.1f ps below the gate at %s, now on the spine" \
    [$gate getName] [llength $registers] [dict get $below [lindex $::env(CORNERS) 0]] [lindex $::env(CORNERS) 0]]

  # a builder's buffer left without loads goes
  if {[llength [$old_driver getITerms]] == 1} {
    set buffer [[lindex [$old_driver getITerms] 0] getInst]
    if {[regexp {^(BUF|INV)} [[$buffer getMaster] getName]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_driver
    }
  }
}
detailed_placement

# Leaf balance: the builder's leaves in the west strip and the north-east
# corner hang off long wires from its upper levels, so their registers spread
# over about 110 ps at FF. Each leaf that is early against the 90th
# percentile of the leaves is padded at its input. The landing gates'
# registers are left out, because their taps are balanced below.
set landing_registers {}
foreach gate [$block getInsts] {
  if {[string match *u_landing_gate* [$gate getName]] && [string match ICG* [[$gate getMaster] getName]]} {
    foreach register [top_clock_gated_registers $gate] {
      dict set landing_registers [$register getName] 1
    }
  }
}
# Mean arrival at each leaf's registers over the corners, in ps
proc rsv_leaf_means {landing_registers} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set sums {}
  foreach inst [$block getInsts] {
    if {![top_clock_is_register $inst] || [string match spare_* [$inst getName]]} continue
    if {[dict exists $landing_registers [$inst getName]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    foreach corner $::env(CORNERS) {
      dict lappend sums [$driver getName] [top_clock_pin_arrival [sta::find_pin "[$inst getName]/CLK"] $corner]
    }
  }
  set means {}
  dict for {name arrivals} $sums {
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# A pad stage in front of a leaf buffer drives its large input, so the stage
# delay is larger than at a tap. The rounds below correct what one pass
# misjudges.
set leaf_pads 0
for {set round 0} {$round < 3} {incr round} {
  set leaf_means [rsv_leaf_means $landing_registers]
  set ranked [lsort -real [dict values $leaf_means]]
  if {$round == 0} {
    set leaf_target [lindex $ranked [expr {int(0.9 * ([llength $ranked] - 1))}]]
    set first_spread [list [lindex $ranked 0] [lindex $ranked end]]
  }
  set changed 0
  dict for {name mean} $leaf_means {
    set count [expr {int(round(($leaf_target - $mean) / 19.5))}]
    set stem "clk_leaf_pad_[regsub -all {[^A-Za-z0-9]+} $name _]"
    if {$count > 0} {
      set leaf [$block findInst $name]
      set input [$leaf findITerm A]
      if {$input eq "NULL"} {
        set input [$leaf findITerm CLK]
      }
      rsv_pad $pad_master $stem $count [list $input]
    } elseif {$count < 0 && [$block findInst ${stem}_0] ne "NULL"} {
      rsv_unpad $stem [expr {-$count}]
    } else {
      continue
    }
    incr leaf_pads $count
    incr changed
  }
  if {!$changed} break
  detailed_placement
}
set leaf_means [rsv_leaf_means $landing_registers]
set ranked [lsort -real [dict values $leaf_means]]
utl::info FLW 997 [format "leaf balance: %d leaves from %.1f to %.1f ps, now %.1f to %.1f ps, target %.1f ps, %d pad stages" \
  [dict size $leaf_means] {*}$first_spread [lindex $ranked 0] [lindex $ranked end] $leaf_target $leaf_pads]

# Balance: the registers go later until the latest tap is a little early,
# then each tap is padded up to its target. A BUFx4 stage gives about 25 ps
# at SS and 14 ps at FF, and the offsets are averages of the two corners.
set stage_delay 19.5
set register_loads {}
foreach iterm [$clock_net getITerms] {
  if {![string match clk_spine_* [[$iterm getInst] getName]]} {
    lappend register_loads $iterm
  }
}
set offsets [rsv_tap_offsets $taps]
set late [tcl::mathfunc::max {*}[dict values $offsets]]
if {$late > -5.0} {
  set count [expr {int(ceil(($late + 5.0) / $stage_delay))}]
  rsv_pad $pad_master clk_register_pad $count $register_loads
  utl::info FLW 992 [format "registers padded by %d stages for a tap %+.1f ps from its target" $count $late]
  detailed_placement
}
for {set round 0} {$round < 4} {incr round} {
  set offsets [rsv_tap_offsets $taps]
  set changed 0
  dict for {name off} $offsets {
    set stem "clk_pad_[regsub -all {[^A-Za-z0-9]+} [string map {u_ {}} $name] _]"
    set count [expr {int(round(-$off / $stage_delay))}]
    if {$count > 0} {
      rsv_pad $pad_master $stem $count [list [dict get $taps $name iterm]]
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
set offsets [rsv_tap_offsets $taps]
global_connect

# Hold repair here may use the library's hold buffers, which the platform's
# dont-use list bars along with the other weak xp cells. An HB4xp67 gives
# about 30 ps at FF where a BUFx2 gives 11, and the top's input ports need
# that much for their zero minimum delay.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

source $::env(FLOW_SCRIPTS)/common/post_cts.tcl
