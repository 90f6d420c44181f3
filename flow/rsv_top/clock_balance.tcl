# Balance of the top's clock: pad stages at the leaves and at the spine's taps

# The estimate of parasitics and the edit around each round of pads differ
# between the tree step (placement) and global routing.
set ::rsv_estimate {estimate_parasitics -placement}
set ::rsv_edit_begin {list}
set ::rsv_edit_end {detailed_placement}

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
# target), averaged over the corners, in ps. A tap is a partition's clock
# pin, a landing gate's or a region root's. The registers' mean is printed
# beside them.
proc rsv_tap_offsets {taps} {
  set block [ord::get_db_block]
  {*}$::rsv_estimate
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
      set off [expr {$arrival + [dict get $tap latency $corner] - [dict get $tap target]}]
      dict lappend offsets $name $off
      utl::info FLW 991 [format "%s %s: pin %.1f ps, below %.1f ps, at %.1f ps, registers' mean %.1f ps" \
        $name $corner $arrival [dict get $tap latency $corner] $off $mean]
    }
  }
  set result {}
  dict for {name values} $offsets {
    dict set result $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $result
}

# Registers below a net, through clock buffers and inverters
proc rsv_registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[top_clock_is_register $inst]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Mean arrival of registers below a tap pin, less the pin's, per corner
proc rsv_latency_below {pin_name registers} {
  set below {}
  foreach corner $::env(CORNERS) {
    set pin_arrival [top_clock_pin_arrival [sta::find_pin $pin_name] $corner]
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [top_clock_pin_arrival [sta::find_pin "[$register getName]/CLK"] $corner]}]
    }
    dict set below $corner [expr {$sum / [llength $registers] - $pin_arrival}]
  }
  return $below
}

# Mean arrival at each leaf's registers over the corners, in ps, by region,
# and by landing gate for the landing registers
proc rsv_leaf_means {landing_registers} {
  set block [ord::get_db_block]
  set groups {}
  {*}$::rsv_estimate
  sta::worst_slack_cmd max
  set sums {}
  foreach inst [$block getInsts] {
    if {![top_clock_is_register $inst] || [string match spare_* [$inst getName]]} continue
    set group ""
    if {[dict exists $landing_registers [$inst getName]]} {
      set group [dict get $landing_registers [$inst getName]]
    }
    # A driver that also feeds clock buffers is not a leaf, and a pad in
    # front of it would move its whole branch.
    set driver ""
    set branch 0
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && ![top_clock_is_register [$iterm getInst]] \
        && ![string match clkload* [[$iterm getInst] getName]]} {
        set branch 1
      }
    }
    if {$driver eq "" || $branch} continue
    dict set groups [$driver getName] $group
    foreach corner $::env(CORNERS) {
      dict lappend sums [$driver getName] [top_clock_pin_arrival [sta::find_pin "[$inst getName]/CLK"] $corner]
    }
  }
  set means {}
  dict for {name arrivals} $sums {
    set region [dict get $groups $name]
    if {$region eq ""} {
      lassign [rsv_pin_center [[$block findInst $name] findITerm [expr {[[$block findInst $name] findITerm A] ne "NULL" ? "A" : "CLK"}]]] x y
      set region [rsv_top_region $x $y]
    }
    dict set means $region $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

# Taps of the spine: partition pins with their views' insertion delay,
# clock gates (the landing gates to arrive the plan's lead early) and region
# roots, each with the mean arrival of the registers below it
proc rsv_collect_taps {} {
  set block [ord::get_db_block]
  {*}$::rsv_estimate
  sta::worst_slack_cmd max
  set taps {}
  set latency [top_clock_view_latency]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$inst findITerm clk] ne "NULL"} {
      dict set taps [$inst getName] [dict create pin [$inst getName]/clk iterm [$inst findITerm clk] \
        latency [dict get $latency [$master getName]] target 0.0]
    } elseif {[rsv_is_clock_gate $inst]} {
      set registers [top_clock_gated_registers $inst]
      set target [expr {[string match *u_landing_gate* [$inst getName]] ? -$::top_clock_plan_landing_lead : 0.0}]
      dict set taps [$inst getName] [dict create pin "[$inst getName]/CLK" iterm [$inst findITerm CLK] \
        latency [rsv_latency_below "[$inst getName]/CLK" $registers] target $target]
    } elseif {[string match clk_region_* [$inst getName]]} {
      set registers [rsv_registers_below [[$inst findITerm Y] getNet]]
      if {![llength $registers]} {
        utl::error FLW 984 "clock balance: no register below [$inst getName]"
      }
      dict set taps [$inst getName] [dict create pin "[$inst getName]/A" iterm [$inst findITerm A] \
        latency [rsv_latency_below "[$inst getName]/A" $registers] target 0.0]
    }
  }
  return $taps
}

# A clock gate of the top's logic; spare gates have no clock
proc rsv_is_clock_gate {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

# Registers below each clock gate, by gate. The leaf balance takes each
# gate's leaves as a group of their own, since the gate is a tap.
proc rsv_gate_registers {} {
  set gated {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![rsv_is_clock_gate $gate]} continue
    set group "gate_[regsub -all {[^A-Za-z0-9]+} [string map {u_ {} .u_icg {}} [$gate getName]] _]"
    foreach register [top_clock_gated_registers $gate] {
      dict set gated [$register getName] $group
    }
  }
  return $gated
}

# A gated branch two stages deep: the gate, a buffer for each group of its
# leaves within `span` um, and the leaves. The builder gave each gate a tree
# of its own below it, up to 186 ps deep for 150 registers (route-top-6), so
# a gate at the registers' arrival had to take its clock that much earlier
# than they did, and its enable lost the difference against the inputs and
# registers that drive it (setup -23.5 ps at the decoder's gates in
# signoff-top-5). Registers hung on the gate's own net get a leaf first.
proc rsv_flatten_gate {gate span} {
  set block [ord::get_db_block]
  set limit [expr {$span * [$block getDbUnitsPerMicron]}]
  set root [[$gate findITerm GCLK] getNet]
  set leaf_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set stem "clk_gate_[regsub -all {[^A-Za-z0-9]+} [string map {u_ {} .u_icg {}} [$gate getName]] _]"
  set leaves {}
  set inner {}
  set direct {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[top_clock_is_register $inst]} {
        if {$net eq $root} {
          lappend direct [concat [rsv_pin_center $iterm] [list $iterm]]
        }
        continue
      }
      if {[string match clkload* [$inst getName]]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} {
        utl::error FLW 1001 "clock gate [$gate getName]: [$inst getName] ([[$inst getMaster] getName]) in its branch is no buffer"
      }
      set output [[$inst findITerm Y] getNet]
      set leaf 1
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![top_clock_is_register [$load getInst]] \
          && ![string match clkload* [[$load getInst] getName]]} {
          set leaf 0
        }
      }
      if {$leaf} {
        lappend leaves $inst
      } else {
        lappend inner $inst
        lappend nets $output
      }
    }
  }
  set index 0
  foreach group [expr {[llength $direct] ? [rsv_register_groups $direct $limit] : {}}] {
    lassign [rsv_group_middle $group] x y
    set net [rsv_add_buffer $leaf_master "${stem}_leaf_$index" $x $y $root]
    $net setSigType CLOCK
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $net
    }
    lappend leaves [$block findInst "${stem}_leaf_$index"]
    incr index
  }
  if {![llength $leaves]} {
    utl::error FLW 1002 "clock gate [$gate getName]: no leaf below it"
  }
  set sinks {}
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    lappend sinks [concat [rsv_pin_center $input] [list $input]]
    $input disconnect
  }
  foreach buffer $inner {
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set groups [rsv_register_groups $sinks $limit]
  set index 0
  foreach group $groups {
    lassign [rsv_group_middle $group] x y
    set net [rsv_add_buffer $leaf_master "${stem}_$index" $x $y $root]
    $net setSigType CLOCK
    foreach sink $group {
      [lindex $sink 2] connect $net
    }
    incr index
  }
  utl::info FLW 1003 [format "%s: %d leaves under %d buffers, %d inner buffers removed, %d registers given leaves" \
    [$gate getName] [llength $leaves] [llength $groups] [llength $inner] [llength $direct]]
}

# Register groups of at most `span` along the longer axis of their spread
proc rsv_register_groups {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$height > $width ? 1 : 0}]
  set groups {}
  set group {}
  set start ""
  foreach sink [lsort -real -index $axis $sinks] {
    set at [lindex $sink $axis]
    if {$start ne "" && $at - $start > $limit} {
      lappend groups $group
      set group {}
      set start ""
    }
    if {$start eq ""} {
      set start $at
    }
    lappend group $sink
  }
  lappend groups $group
  return $groups
}

proc rsv_group_middle {group} {
  set x [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group])}]
  set y [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
  return [list $x $y]
}

# Leaves of at most `span` um. The builder hung some registers straight on
# an upper buffer of the tree, one stage ahead of their neighbours under
# leaves (port 0's landing registers, 71 ps early in signoff-top-3), and put
# up to 16 registers over 65 um on one leaf (134 ps of slew at TT). Registers
# on an upper buffer get leaves of their own below it, and a leaf whose
# sinks spread further is split into copies of itself at each group's
# middle.
proc rsv_split_leaves {span} {
  set block [ord::get_db_block]
  set limit [expr {$span * [$block getDbUnitsPerMicron]}]
  set split 0
  set moved 0
  set added 0
  foreach driver [$block getInsts] {
    if {![string match clkbuf_* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} continue
    set output [[$driver findITerm Y] getNet]
    set registers {}
    set others 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[top_clock_is_register $inst]} {
        lappend registers [concat [rsv_pin_center $iterm] [list $iterm]]
      } elseif {![string match clkload* [$inst getName]]} {
        incr others
      }
    }
    if {![llength $registers]} continue
    set master [$driver getMaster]
    set groups [rsv_register_groups $registers $limit]

    if {$others} {
      set index 0
      foreach group $groups {
        lassign [rsv_group_middle $group] x y
        set net [rsv_add_buffer $master "[$driver getName]_leaf_$index" $x $y $output]
        $net setSigType CLOCK
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr index
        incr added
      }
      incr moved [llength $registers]
      continue
    }

    if {[llength $groups] < 2} continue
    set input [[$driver findITerm A] getNet]
    set index 0
    foreach group $groups {
      lassign [rsv_group_middle $group] x y
      if {$index == 0} {
        $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      } else {
        set net [rsv_add_buffer $master "[$driver getName]_split_$index" $x $y $input]
        $net setSigType CLOCK
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr added
      }
      incr index
    }
    incr split
  }
  utl::info FLW 999 "leaves: $split split to $span um, $moved registers off upper buffers, $added buffers added"
}

# Pads each leaf that is early against the 90th percentile of its region's
# leaves. A pad stage in front of a leaf buffer drives its large input, so
# the stage delay is larger than at a tap, and later rounds correct what one
# pass misjudges.
proc rsv_balance_leaves {landing_registers} {
  set block [ord::get_db_block]
  set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set leaf_pads 0
  set leaf_target {}
  for {set round 0} {$round < 3} {incr round} {
    set region_means [rsv_leaf_means $landing_registers]
    {*}$::rsv_edit_begin
    set changed 0
    dict for {region leaf_means} $region_means {
      if {$round == 0} {
        set ranked [lsort -real [dict values $leaf_means]]
        dict set leaf_target $region [lindex $ranked [expr {int(0.9 * ([llength $ranked] - 1))}]]
        dict set first_spread $region [list [lindex $ranked 0] [lindex $ranked end]]
      }
      dict for {name mean} $leaf_means {
        set count [expr {int(round(([dict get $leaf_target $region] - $mean) / 19.5))}]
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
    }
    {*}$::rsv_edit_end
    if {!$changed} break
  }
  set region_means [rsv_leaf_means $landing_registers]
  dict for {region leaf_means} $region_means {
    set ranked [lsort -real [dict values $leaf_means]]
    utl::info FLW 997 [format "leaf balance, region %s: %d leaves from %.1f to %.1f ps, now %.1f to %.1f ps, target %.1f ps" \
      $region [dict size $leaf_means] {*}[dict get $first_spread $region] [lindex $ranked 0] [lindex $ranked end] \
      [dict get $leaf_target $region]]
  }
  utl::info FLW 998 "leaf balance: $leaf_pads pad stages"
}

# Pads every tap up to the latest one. A BUFx4 stage gives about 25 ps at
# SS and 14 ps at FF, and the offsets are averages of the two corners; later
# rounds add or take off stages where one round misjudged.
proc rsv_balance_taps {taps} {
  set block [ord::get_db_block]
  set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set stage_delay 19.5
  set offsets [rsv_tap_offsets $taps]
  set reference [tcl::mathfunc::max {*}[dict values $offsets]]
  utl::info FLW 992 [format "taps from %.1f to %.1f ps, balanced to the latest" \
    [tcl::mathfunc::min {*}[dict values $offsets]] $reference]
  for {set round 0} {$round < 4} {incr round} {
    {*}$::rsv_edit_begin
    set changed 0
    dict for {name off} $offsets {
      set stem "clk_pad_[regsub -all {[^A-Za-z0-9]+} [string map {u_ {}} $name] _]"
      set count [expr {int(round(($reference - $off) / $stage_delay))}]
      if {$count < 0} {
        set count [expr {-min(-$count, [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${stem}_*]])}]
      }
      if {$count > 0} {
        rsv_pad $pad_master $stem $count [list [dict get $taps $name iterm]]
      } elseif {$count < 0} {
        rsv_unpad $stem [expr {-$count}]
      }
      if {$count != 0} {
        utl::info FLW 993 [format "%s: %+d pad stages at %+.1f ps from the latest tap" $name $count [expr {$off - $reference}]]
        incr changed
      }
    }
    {*}$::rsv_edit_end
    if {!$changed} break
    set offsets [rsv_tap_offsets $taps]
  }
  set offsets [rsv_tap_offsets $taps]
  utl::info FLW 994 [format "taps now from %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $offsets]] [tcl::mathfunc::max {*}[dict values $offsets]]]
}
