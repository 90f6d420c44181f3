# The top's timing ECO after detailed routing, before fill
#
# First the setup and slew swaps of every level (route_eco.tcl), then the
# top's own round on the routed database:
#   - scan feeds: the single-load buffers from the scan inputs into the
#     partitions go to BUFx12f SLVT.
#   - clock: pad stages come off the taps of the slices whose registers the
#     routed tree makes late, until the engine's mean clock arrival is no
#     later than the top's own (see measure_tap_pads), each tap no more than
#     the setup into its partition pays for; leaves of early port registers
#     gain pad stages (see plan_port_pads). The hold that this moves is
#     planned with the rest.
#   - hold: a delay cell in front of each endpoint whose hold slack at
#     either corner is under the target, where the endpoint's setup slack at
#     the slow corner allows it. The landed bits run from the strip to all
#     four slices, and a hold buffer at their driver delays every slice; a
#     cell at the one pin delays that slice alone.
#   - slew: a load of the scan-enable tree whose slew at the slow corner
#     comes near the limit moves to the nearest leaf of the tree.
#   - routing: the new cells are legalized with every other cell locked, the
#     wires of the changed nets are taken out, and the global and detailed
#     routers route them again.
#   - a second hold round on the rerouted wires, for the endpoints that the
#     new wires left under 3 ps, routed the same way.
#   - setup swaps to SLVT that keep hold, with the port paths held to the
#     margin that flat timing's reading of the engine's mean needs.
# Timing is read from the flow's extraction of the routed wires, a corner at
# a time, against the SDC read again on that extraction, so that port
# budgets count from the register that sign-off takes as the mean arrival.

# Sign-off's functional mode, in which scan_en is held at 0, named here
# explicitly (the SDC falls back to it when no mode is given, as in the
# flow's own steps). Shift-mode hold at the slices' pins is the same path
# as in the functional mode.

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
# The SDC's port budgets count from the register nearest the mean clock
# arrival, which at_mean_arrival picks as the SDC is read; read on the
# routed extraction, it picks the register that sign-off picks.
proc rsv_read_constraints {} {
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(RSV_SDC)
  set_propagated_clock [all_clocks]
  unset ::env(SIGNOFF_MODE)
  utl::info FLW 1069 "constraints: port budgets count from [get_full_name [lindex [at_mean_arrival clk] end]]"
}
rsv_read_constraints

# The flow's repair steps leave SCH's credit pin drivers and their output
# nets alone. The ECO puts delay cells for those pins ahead of the drivers,
# and its setup swaps may take a driver to SLVT, which odb refuses on a
# cell marked do not touch.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match credit_pin_driver_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}

source [file join [file dirname [info script]] route_eco.tcl]
# top_clock_pin_arrival, top_clock_is_register and the clock plan's figures
source $::env(TOP_FLOW_DIR)/clock_report.tcl

namespace eval ::rsv_eco {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # Hold slack wanted at the fast corner, and setup slack kept at the slow
  # one. Flat timing read hold inside the slices 3.3 ps worse than the
  # views at their pins (route-top-10), so the target is 8 ps.
  # The setup kept is 20 ps: with the views' hold checks from the latest
  # capture clock, SCH's wr_credit inputs read down to -2.4 ps of hold at FF
  # with 44 to 59 ps of setup, which a keep of 30 ps left without a cell
  # (route-top-15). The setup swaps after the reroute take any path that
  # ends under 4 ps.
  variable hold_target 8.0
  variable setup_keep 20.0
  # slew over which a scan-enable load moves, against the 320 ps limit
  variable slew_limit 288.0
  # pad stages taken off each late partition tap (measure_tap_pads), the
  # setup slack kept into the partition's pins when they come off, and the
  # engine's mean clock arrival that flat timing will read, against the
  # top's own registers' mean, a corner each (ps)
  variable tap_pads {}
  variable tap_setup_keep 10.0
  variable engine_offset {slow 0.0 fast 0.0}
  # Port registers are kept within this many ps of their mean arrival at
  # each corner, against the specification's 47.15 ps (5% of the period);
  # pad stages added in front of early leaves (plan_port_pads)
  variable port_keep 36.0
  variable port_pads {}
  # delay cells, fastest first
  variable delay_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  variable touched {}
  variable added {}
  # number of the next delay cell (hold_eco_N)
  variable next_cell 0
  # The second hold round, on the rerouted wires, takes endpoints under this
  # hold slack at either corner. At a partition's pin it places HB4xp67
  # only: the views' hold requirement grows as the input slew sharpens, so a
  # fast BUFx2 behind a strong driver can cost more hold than it adds.
  variable hold_target_second 3.0
  variable partition_pins_slow 0
}

proc ::rsv_eco::extract {} {
  variable block
  set scratch $::env(RESULTS_DIR)/5_2_top_eco
  write_db $scratch.odb
  exec env RSV_ECO_DATABASE=$scratch.odb RSV_ECO_SPEF=$scratch.spef \
    openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $scratch.spef
  }
  file delete $scratch.odb
}

# Pad stages (BUFx4) to take off the front of late partition taps. Port
# budgets count from the mean clock arrival at all of the engine's registers
# (integration notes, Port timing). Flat timing takes that mean over the
# slices' registers as well; sign-off reads the partitions through their
# views and takes it over the top's own registers. The two agree only where
# the partitions' registers are, on the whole, no later than the top's. So
# each level's mean register arrival is read flat on this database (one sta
# session a corner: the top's routed netlist and extraction, the partitions'
# final netlists and SPEF), and stages come off the latest slice, one at a
# time, until the engine's mean at SS is no later than the top's. A tap
# loses no more stages than the setup into its partition, read through the
# views as sign-off reads it, pays for (setup_paid_stages).
proc ::rsv_eco::measure_tap_pads {} {
  variable tap_pads
  variable engine_offset
  variable block
  lassign [flat_means $::env(RESULTS_DIR)/5_2_taps] means counts stage
  set total [tcl::mathop::+ {*}[dict values $counts]]
  # each level's lateness against the top's registers, and what it may lose
  set late {}
  set paid {}
  set removed {}
  dict for {level corners} $means {
    if {$level eq "top"} continue
    foreach corner {slow fast} {
      dict set late $level $corner [expr {[dict get $corners $corner] - [dict get $means top $corner]}]
    }
    set tap [string range $level 2 end]
    set available 0
    while {[$block findInst clk_pad_${tap}_$available] ne "NULL"} {
      incr available
    }
    utl::info FLW 1052 [format "taps: %s, %d registers, %+.1f ps (SS) and %+.1f ps (FF) after the top's, %d pad stages" \
      $level [dict get $counts $level] [dict get $late $level slow] [dict get $late $level fast] $available]
    dict set removed $level 0
    dict set paid $level 0
    if {$available && [dict get $late $level slow] + [dict get $late $level fast] > 0} {
      dict set paid $level [setup_paid_stages $level $tap $available]
    }
  }
  set offset [engine_offset $late $counts $total]
  set before $offset
  while {[dict get $offset slow] > 0} {
    set pick ""
    set pick_late -1e30
    dict for {level corners} $late {
      if {[dict get $removed $level] >= [dict get $paid $level]} continue
      set value [expr {([dict get $corners slow] + [dict get $corners fast]) / 2.0}]
      if {$value > $pick_late} {
        set pick $level
        set pick_late $value
      }
    }
    if {$pick eq ""} break
    set name clk_pad_[string range $pick 2 end]_[dict get $removed $pick]
    foreach corner {slow fast} {
      if {![dict exists $stage $corner $name]} {
        utl::error FLW 1051 "taps: no flat delay of $name at $corner"
      }
      dict set late $pick $corner [expr {[dict get $late $pick $corner] - [dict get $stage $corner $name]}]
    }
    dict incr removed $pick
    set offset [engine_offset $late $counts $total]
  }
  set tap_pads {}
  dict for {level count} $removed {
    if {$count} {
      lappend tap_pads [string range $level 2 end] $count
    }
  }
  set engine_offset $offset
  utl::info FLW 1068 [format "taps: engine's mean %+.1f ps (SS) and %+.1f ps (FF) from the top's before, %+.1f and %+.1f ps after taking off (%s)" \
    [dict get $before slow] [dict get $before fast] [dict get $offset slow] [dict get $offset fast] $tap_pads]
  if {[dict get $offset slow] > 0} {
    utl::warn FLW 1070 [format "taps: the setup into the partitions pays for no more stages; flat timing will read port budgets from %.1f ps after sign-off's reference" \
      [dict get $offset slow]]
  }
}

# Each level's mean register arrival, read flat on the present database and
# its last extraction, a corner each: {level {corner ps}}, {level registers}
# and the pad stages' delays {corner {pad ps}}
proc ::rsv_eco::flat_means {work} {
  file mkdir $work
  write_verilog -remove_cells [find_physical_only_masters] $work/rsv_top.v
  set partitions {}
  foreach level {rsv_slc rsv_sch} {
    set results $::env(PROJECT_ROOT)/build/flow/$level/results/asap7/$level/base
    lappend partitions $level $results/6_final.v $results/6_final.spef
  }
  set script [file join [file dirname [info script]] tap_offsets.tcl]
  set ::env(RSV_TAP_SDC) $::env(RSV_SDC)
  set ::env(RSV_TAP_TOP) "$work/rsv_top.v $::env(RESULTS_DIR)/5_2_top_eco.spef"
  set ::env(RSV_TAP_PARTITIONS) $partitions
  exec bash -c "for corner in slow fast; do RSV_TAP_CORNER=\$corner sta -no_splash -threads 4 -exit $script \
    > $work/\$corner.log 2>&1 & done; wait"
  set means {}
  set counts {}
  set stage {}
  foreach corner {slow fast} {
    set file [open $work/$corner.log]
    set text [read $file]
    close $file
    if {![string match "*\nDONE*" $text]} {
      utl::error FLW 1050 "taps: the $corner session did not finish, see $work/$corner.log"
    }
    foreach line [split $text \n] {
      if {[regexp {^mean (\S+) (\S+) (\d+)$} $line -> level mean count]} {
        dict set means $level $corner $mean
        dict set counts $level $count
      } elseif {[regexp {^stage (\S+) (\S+)$} $line -> name delay]} {
        dict set stage $corner $name $delay
      }
    }
  }
  if {![dict exists $stage slow] || ![dict exists $stage fast] || ![dict exists $means top slow] \
      || ![dict exists $means top fast]} {
    utl::error FLW 1051 "taps: no pad stage or no top register in $work"
  }
  return [list $means $counts $stage]
}

# The mean arrival over every register of the engine, against the top's own
# registers' mean, a corner each, from each level's lateness and count
proc ::rsv_eco::engine_offset {late counts total} {
  set offset {}
  foreach corner {slow fast} {
    set sum 0.0
    dict for {level corners} $late {
      set sum [expr {$sum + [dict get $counts $level] * [dict get $corners $corner]}]
    }
    dict set offset $corner [expr {$sum / $total}]
  }
  return $offset
}

# Each pad stage that comes off brings the partition's capture clock forward
# by the stage's delay, and every path into the partition's pins loses that
# much setup through the view, which is how sign-off reads the partition. So
# a tap loses no more stages than the worst setup slack into its pins, read
# through the views at each corner on the routed extraction after the scan
# feeds are resized, pays for with `tap_setup_keep` to spare; the keep
# covers the difference between the flow's extraction and sign-off's.
proc ::rsv_eco::setup_paid_stages {instance tap count} {
  variable tap_setup_keep
  if {!$count} {
    return 0
  }
  set pins {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
  set paid $count
  foreach corner {slow fast} {
    set worst 1e30
    foreach path_end [find_timing_paths -to $pins -path_delay max -corner $corner -group_path_count 1 \
      -endpoint_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    if {$worst >= 1e29} {
      utl::error FLW 1053 "taps: no setup path into $instance at $corner"
    }
    set budget [expr {$worst - $tap_setup_keep}]
    set stages 0
    while {$stages < $paid} {
      set name clk_pad_${tap}_$stages
      set delay [expr {[top_clock_pin_arrival [sta::find_pin $name/Y] $corner] \
        - [top_clock_pin_arrival [sta::find_pin $name/A] $corner]}]
      if {$delay > $budget} break
      set budget [expr {$budget - $delay}]
      incr stages
    }
    utl::info FLW 1054 [format "taps: %s setup into its pins %.1f ps at %s, %d of %d stages paid with %.1f ps kept" \
      $instance $worst $corner $stages $count $tap_setup_keep]
    set paid $stages
  }
  return $paid
}

# Port registers early against the mean. The leaf balance at global routing
# pads leaves against the 90th percentile of their group, on the mean of the
# corners, and the landing gates arrive 20 ps ahead of the mean by plan, so a
# landing tree that is deeper at SS than at FF leaves its registers early at
# SS. The port registers are read here on the routed extraction, each corner
# against the mean of the port registers (top_clock_port_registers, as the
# clock report counts them), and a leaf whose earliest port register lies
# more than `port_keep` before the mean at either corner gets BUFx4 stages
# in front of its clock input, as many as bring it inside without taking its
# latest port register past `port_keep` after the mean. The stages are timed
# here as a longer wire into the leaf, so that the hold plan sees them.
proc ::rsv_eco::plan_port_pads {} {
  variable port_keep
  variable port_pads
  variable block
  set leaves {}
  dict for {name inst} [top_clock_port_registers] {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend leaves [[$driver getInst] getName] $name
  }
  if {![dict size $leaves]} {
    utl::error FLW 1055 "port registers: none with a clock"
  }
  # a BUFx4 stage's delay at each corner, from the leaf pads of the tree
  set stage {}
  foreach corner {slow fast} {
    set delays {}
    foreach inst [$block getInsts] {
      if {![string match clk_leaf_pad_* [$inst getName]] || [llength $delays] >= 40} continue
      lappend delays [expr {[top_clock_pin_arrival [sta::find_pin [$inst getName]/Y] $corner] \
        - [top_clock_pin_arrival [sta::find_pin [$inst getName]/A] $corner]}]
    }
    if {![llength $delays]} {
      utl::error FLW 1056 "port registers: no leaf pad stage to measure"
    }
    dict set stage $corner [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  set offsets {}
  foreach corner {slow fast} {
    set arrivals {}
    dict for {leaf names} $leaves {
      foreach name $names {
        dict set arrivals $name [top_clock_pin_arrival [sta::find_pin $name/CLK] $corner]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    dict for {name arrival} $arrivals {
      dict set offsets $corner $name [expr {$arrival - $mean}]
    }
    set ranked [lsort -real [dict values [dict get $offsets $corner]]]
    utl::info FLW 1057 [format "port registers at %s: %d, mean %.1f ps, from %+.1f to %+.1f ps, a stage %.1f ps" \
      $corner [dict size $arrivals] $mean [lindex $ranked 0] [lindex $ranked end] [dict get $stage $corner]]
  }
  set port_pads {}
  dict for {leaf names} $leaves {
    set count 0
    set room 1e30
    foreach corner {slow fast} {
      set early 1e30
      set late -1e30
      foreach name $names {
        set offset [dict get $offsets $corner $name]
        set early [expr {min($early, $offset)}]
        set late [expr {max($late, $offset)}]
      }
      set step [dict get $stage $corner]
      set count [expr {max($count, int(ceil((-$port_keep - $early) / $step)))}]
      set room [expr {min($room, floor(($port_keep - $late) / $step))}]
      dict set range $corner [list $early $late]
    }
    if {$count <= 0} continue
    set fit [expr {int(min($count, $room))}]
    utl::info FLW 1058 [format "port registers: leaf %s (%d of them), SS %+.1f to %+.1f ps, FF %+.1f to %+.1f ps: %d stages wanted, %d fit" \
      $leaf [llength $names] {*}[dict get $range slow] {*}[dict get $range fast] $count $fit]
    if {$fit <= 0} continue
    set inst [$block findInst $leaf]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      utl::error FLW 1059 "port registers: leaf $leaf has no clock input"
    }
    set load [sta::find_pin "$leaf/[[$input getMTerm] getName]"]
    set source_iterm [[$input getNet] getFirstOutput]
    if {$source_iterm eq "NULL"} {
      utl::error FLW 1059 "port registers: the clock input of leaf $leaf has no driver"
    }
    set source [sta::find_pin "[[$source_iterm getInst] getName]/[[$source_iterm getMTerm] getName]"]
    foreach corner {slow fast} {
      set wire [expr {[top_clock_pin_arrival $load $corner] - [top_clock_pin_arrival $source $corner]}]
      set_assigned_delay -net -corner $corner -from $source -to $load [expr {$wire + $fit * [dict get $stage $corner]}]
    }
    lappend port_pads $leaf $fit
  }
  utl::info FLW 1066 "port registers: [expr {[llength $port_pads] / 2}] leaves take pad stages ($port_pads)"
}

# The planned stages, next to each leaf's clock input
proc ::rsv_eco::insert_port_pads {} {
  variable port_pads
  variable block
  variable db
  variable touched
  variable added
  set master [$db findMaster BUFx4_ASAP7_75t_L]
  foreach {leaf count} $port_pads {
    set inst [$block findInst $leaf]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    lassign [centre $inst] x y
    set stem "clk_port_pad_[regsub -all {[^A-Za-z0-9]+} $leaf _]"
    set net [$input getNet]
    lappend touched [$net getName]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $master ${stem}_$index]
      set output [odb::dbNet_create $block ${stem}_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      lappend touched [$output getName]
      set net $output
    }
    $input disconnect
    $input connect $net
  }
  utl::info FLW 1067 "port registers: [expr {[llength $port_pads] / 2}] leaves padded"
}

proc ::rsv_eco::slack {pin side corner} {
  set worst 1e30
  foreach path_end [find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

proc ::rsv_eco::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::rsv_eco::iterm_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    utl::error FLW 1020 "no instance pin for [get_full_name $pin]"
  }
  return $iterm
}

# a delay cell between the net and one load pin, placed next to the pin
proc ::rsv_eco::delay_cell {iterm master index} {
  variable block
  variable dbu
  variable touched
  variable added
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block $master "hold_eco_$index"]
  set out [odb::dbNet_create $block "hold_eco_net_$index"]
  $iterm disconnect
  $iterm connect $out
  [$inst findITerm Y] connect $out
  [$inst findITerm A] connect $net
  # next to the pin, a few microns towards the net's driver
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [centre [$iterm getInst]] x y
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [centre [$driver getInst]] dx dy
    set length [expr {hypot($dx - $x, $dy - $y)}]
    if {$length > 0} {
      set step [expr {min($length, 4.0 * $dbu)}]
      set x [expr {int($x + ($dx - $x) * $step / $length)}]
      set y [expr {int($y + ($dy - $y) * $step / $length)}]
    }
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend touched [$net getName] [$out getName]
  lappend added $inst
  return $inst
}

# The endpoints and their slack are read before any edit: once a net is
# cut, its extracted parasitics no longer match it, and the timer is not
# asked again until the new wires are extracted. A BUFx2 adds up to 10 ps
# at the fast corner and 25 at the slow one, an HB4xp67 about 36 and 90
# (route-top-10's routed reading); the BUFx2 gained as little as 0.4 ps on
# one pin of a trial on route-top-10, whose rerouted net came out shorter,
# so it serves only the endpoints within 4 ps of the target.
proc ::rsv_eco::plan_hold {} {
  variable hold_target
  variable setup_keep
  variable partition_pins_slow
  # find_timing_paths takes its slack bound in the user's unit (ps), and
  # each call frees the path ends of the one before. Hold is read at both
  # corners, since sign-off checks it at each.
  set ends {}
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $hold_target] {
      dict set ends [get_full_name [$path_end pin]] [$path_end pin]
    }
  }
  utl::info FLW 1021 [format "%d endpoints under %.1f ps of hold at either corner" \
    [dict size $ends] $hold_target]
  set plan {}
  set from_partitions 0
  dict for {name pin} $ends {
    lassign [hold_need $pin fast] need_fast fast fast_partition
    lassign [hold_need $pin slow] need_slow slow slow_partition
    if {$need_fast <= 0.0 && $need_slow <= 0.0} continue
    set setup [slack $pin max slow]
    if {$partition_pins_slow && [regexp {^u_(slc[0-3]|sch)/} $name]} {
      # second round, at a partition's pin (see hold_target_second)
      if {$setup - 100.0 >= $setup_keep} {
        set cell HB4xp67_ASAP7_75t_L
      } else {
        utl::warn FLW 1022 [format "%s: hold %.1f ps (FF), %.1f ps (SS), setup %.1f ps: no delay cell fits" \
          $name $fast $slow $setup]
        continue
      }
    } elseif {$need_fast <= 4.0 && $need_slow <= 15.0 && $setup - 30.0 >= $setup_keep} {
      set cell BUFx2_ASAP7_75t_L
    } elseif {$need_fast <= 30.0 && $need_slow <= 80.0 && $setup - 100.0 >= $setup_keep} {
      set cell HB4xp67_ASAP7_75t_L
    } elseif {$setup - 30.0 >= $setup_keep} {
      set cell BUFx2_ASAP7_75t_L
    } else {
      utl::warn FLW 1022 [format "%s: hold %.1f ps (FF), %.1f ps (SS), setup %.1f ps: no delay cell fits" \
        $name $fast $slow $setup]
      continue
    }
    set origin ""
    if {$fast_partition || $slow_partition} {
      set origin ", from a partition"
      incr from_partitions
    }
    utl::info FLW 1024 [format "%s: hold %.1f ps (FF), %.1f ps (SS), setup %.1f ps, %s%s" \
      $name $fast $slow $setup $cell $origin]
    lappend plan [list $pin $cell]
  }
  utl::info FLW 1038 "hold: [llength $plan] endpoints planned, $from_partitions of them on paths from a partition"
  return $plan
}

# The hold that an endpoint lacks at a corner: the most, over its worst
# paths, by which a path's slack falls short of the target. Returns that
# need, the worst slack and whether the need comes from a path that starts
# at a partition's pin.
proc ::rsv_eco::hold_need {pin corner} {
  variable hold_target
  set need -1e30
  set worst 1e30
  set partition 0
  foreach path_end [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 8 \
    -endpoint_path_count 8] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set start [get_full_name [get_property $path_end startpoint]]
    set from_partition [regexp {^u_(slc[0-3]|sch)/} $start]
    set worst [expr {min($worst, $slack)}]
    if {$hold_target - $slack > $need} {
      set need [expr {$hold_target - $slack}]
      set partition $from_partition
    }
  }
  return [list $need $worst $partition]
}

# The tap pads to come off are timed as gone (no delay through them) for the
# plan, and taken out before the other edits.
proc ::rsv_eco::assume_tap_pads {} {
  variable tap_pads
  variable block
  foreach {tap count} $tap_pads {
    for {set index 0} {$index < $count} {incr index} {
      set name clk_pad_${tap}_$index
      if {[$block findInst $name] eq "NULL"} {
        utl::error FLW 1036 "no pad stage $name"
      }
      foreach corner $::env(CORNERS) {
        set_assigned_delay -corner $corner -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0.0
      }
    }
  }
}

proc ::rsv_eco::remove_tap_pads {} {
  variable tap_pads
  variable block
  variable touched
  set removed 0
  foreach {tap count} $tap_pads {
    for {set index 0} {$index < $count} {incr index} {
      set buffer [$block findInst clk_pad_${tap}_$index]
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
      lappend touched [$input getName]
      incr removed
    }
  }
  utl::info FLW 1037 "clock: $removed pad stages taken off the taps ($tap_pads)"
}

proc ::rsv_eco::fix_hold {plan} {
  variable db
  variable next_cell
  set index $next_cell
  foreach item $plan {
    lassign $item pin cell
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 1023 "no master $cell"
    }
    # SCH's wr_credit pins take their cells ahead of their drivers
    set iterm [iterm_of $pin]
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [string match credit_pin_driver_* [[$driver getInst] getName]]} {
      set iterm [[$driver getInst] findITerm A]
    }
    delay_cell $iterm $master $index
    incr index
  }
  utl::info FLW 1025 "hold: [expr {$index - $next_cell}] delay cells placed"
  set next_cell $index
}

# Loads of the scan-enable tree near the slew limit: one farther than
# `far` from its leaf buffer moves to the nearest other leaf, and each leaf
# buffer that keeps such a load, or takes a moved one, goes from BUFx4 to
# BUFx8. Slews are read once, before any edit.
proc ::rsv_eco::fix_scan_enable_slew {} {
  variable block
  variable db
  variable dbu
  variable slew_limit
  variable touched
  variable added
  set far [expr {60.0 * $dbu}]
  # leaf nets of the tree and their buffers' places
  set leaves {}
  foreach net [$block getNets] {
    if {![string match scan_en*_tree0_*_out [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set leaves [$net getName] [centre [$driver getInst]]
  }
  utl::info FLW 1026 "[dict size $leaves] leaf nets in the scan-enable tree"
  set over {}
  dict for {name place} $leaves {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew >= $slew_limit} {
        lappend over [list $iterm $name $slew]
      }
    }
  }
  set moved 0
  set upsize {}
  foreach item $over {
    lassign $item iterm from slew
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [centre [$iterm getInst]] x y
    }
    lassign [dict get $leaves $from] fx fy
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {abs($fx - $x) + abs($fy - $y) <= $far} {
      dict set upsize $from 1
      utl::info FLW 1027 [format "%s: %.1f ps of slew on %s, its buffer goes to BUFx8" $label $slew $from]
      continue
    }
    set best ""
    set best_length 1e30
    dict for {name place} $leaves {
      if {$name eq $from} continue
      lassign $place lx ly
      set length [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$length < $best_length} {
        set best $name
        set best_length $length
      }
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    lappend touched $from $best
    dict set upsize $best 1
    incr moved
    utl::info FLW 1027 [format "%s: %.1f ps of slew on %s, now on %s, whose buffer is %.1f um away" \
      $label $slew $from $best [expr {$best_length / double($dbu)}]]
  }
  foreach name [dict keys $upsize] {
    set buffer [[[$block findNet $name] getFirstOutput] getInst]
    # route_eco.tcl may have made it SLVT already
    if {[regexp {^BUFx4_ASAP7_75t_(L|SL)$} [[$buffer getMaster] getName] -> vt]} {
      $buffer swapMaster [$db findMaster BUFx8_ASAP7_75t_$vt]
      lappend added $buffer
      lappend touched $name [[[$buffer findITerm A] getNet] getName]
    }
  }
  utl::info FLW 1028 "scan enable: $moved loads moved, [dict size $upsize] leaf buffers to BUFx8"
}

# Feed buffers of the scan inputs into the partitions. In the functional
# mode each scan input keeps the port budget of 40% of the period (the
# specification's port limits for the test ports) up to the first scan
# flop inside a slice, through the port's buffer, the top's corridor
# repeaters and, inside the slice, the hold cells of its own closure. Flat
# timing on route-top-13 read scan_in[28] into u_slc3 at -8.0 ps at SS; a
# flat session on route-top-12 with the feed buffers swapped in place,
# without new wires, read +6.0 ps or better with SLVT buffers and +12.8 ps
# or better with BUFx12f SLVT (runs/top_route_13.rst). So every buffer
# that drives one load on a path from a scan input into a partition's pin
# goes to BUFx12f SLVT, whatever its slack, where the pin keeps 30 ps of
# hold at both corners (over 150 ps on route-top-12). This is the ECO's
# first edit. A swap leaves the wires as they are, so the tap and hold
# plans that follow read the new cells on the extracted wires; the resized
# cells are legalized and their nets routed again with the hold cells.
proc ::rsv_eco::upsize_scan_feeds {} {
  variable block
  variable db
  variable touched
  variable added
  set master [$db findMaster BUFx12f_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    utl::error FLW 1042 "scan feeds: no BUFx12f_ASAP7_75t_SL in the libraries"
  }
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    utl::error FLW 1043 "scan feeds: no scan input pin on a partition"
  }
  set ends {}
  foreach path_end [find_timing_paths -from [get_ports {scan_in[*]}] -to $pins -path_delay max -corner slow \
    -group_path_count [llength $pins] -endpoint_path_count 1] {
    lappend ends [list [$path_end pin] [sta::time_sta_ui [$path_end slack]] [[$path_end path] pins]]
  }
  if {![llength $ends]} {
    utl::warn FLW 1046 "scan feeds: no path from a scan input into a partition's pin"
  }
  set cells {}
  set kept 0
  foreach item $ends {
    lassign $item end setup path_pins
    set hold [expr {min([slack $end min fast], [slack $end min slow])}]
    if {$hold < 30.0} {
      utl::info FLW 1044 [format "scan feeds: %s at %.1f ps keeps its buffers, hold %.1f ps" \
        [get_full_name $end] $setup $hold]
      continue
    }
    incr kept
    foreach pin $path_pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} continue
      if {[[$inst getMaster] isBlock]} continue
      if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      if {[llength [$output getITerms]] + [llength [$output getBTerms]] != 2} continue
      dict set cells [$inst getName] 1
    }
  }
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq [$master getName]} continue
    $inst swapMaster $master
    lappend added $inst
    lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  utl::info FLW 1045 [format "scan feeds: %d paths into the partitions, %d with hold to spare, %d buffers to BUFx12f SLVT" \
    [llength $ends] $kept [dict size $cells]]
}

# Endpoints under the second round's hold target at either corner, with
# their worst hold slack: {pin name {pin slack}}
proc ::rsv_eco::hold_short {} {
  variable hold_target_second
  set found {}
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $hold_target_second] {
      set name [get_full_name [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 1]} {
        dict set found $name [list [$path_end pin] $slack]
      }
    }
  }
  return $found
}

# Setup swaps to SLVT on the rerouted database, each round on the paths at
# the slow corner still under the margin. An SLVT cell is faster at the
# fast corner too, so where a round leaves an endpoint under the second
# round's hold target worse than before, the swapped cells on its worst
# hold paths go back and are not tried again.
proc ::rsv_eco::swap_setup {margin args} {
  variable db
  variable block
  set swapped 0
  set kept {}
  for {set round 0} {$round < 6} {incr round} {
    set cells {}
    set paths [find_timing_paths -path_delay max -corner slow {*}$args -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $margin]
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq ""} continue
        set name [$inst getName]
        if {[dict exists $kept $name] || [regexp {^(clkbuf|clk_|delaybuf|cts)} $name]} continue
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> stem]} continue
        set twin [$db findMaster ${stem}_ASAP7_75t_SL]
        if {$twin ne "NULL"} {
          dict set cells $name [list [$inst getMaster] $twin]
        }
      }
    }
    if {![dict size $cells]} break
    set before [hold_short]
    dict for {name masters} $cells {
      [$block findInst $name] swapMaster [lindex $masters 1]
    }
    set back {}
    dict for {label item} [hold_short] {
      lassign $item pin slack
      if {[dict exists $before $label] && $slack >= [lindex [dict get $before $label] 1]} continue
      foreach corner {fast slow} {
        foreach path_end [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 4 \
          -endpoint_path_count 4] {
          foreach on [[$path_end path] pins] {
            set inst [sta::sta_to_db_inst [$on instance]]
            if {$inst ne "NULL" && $inst ne "" && [dict exists $cells [$inst getName]]} {
              dict set back [$inst getName] 1
            }
          }
        }
      }
    }
    foreach name [dict keys $back] {
      [$block findInst $name] swapMaster [lindex [dict get $cells $name] 0]
      dict set kept $name 1
    }
    set count [expr {[dict size $cells] - [dict size $back]}]
    incr swapped $count
    utl::info FLW 1071 [format "round %d: %d paths under %.1f ps, %d cells to SLVT, %d taken back for hold" \
      $round [llength $paths] $margin $count [dict size $back]]
    if {!$count} break
  }
  return $swapped
}

# legalize the new cells alone, then route the changed nets again
proc ::rsv_eco::reroute {} {
  variable block
  variable touched
  variable added
  if {![llength $touched]} {
    utl::info FLW 1029 "top ECO: no net changed"
    return
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  set names [lsort -unique $touched]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1030 "top ECO: [llength $added] cells added or resized, [llength $names] nets to route again"
  global_route -end_incremental -verbose

  # The router can stop on a pin that has no access point (DRT-1231), on a
  # net that the ECO did not touch. The wires of every net on that cell are
  # taken out as well, and routing starts again.
  set attempt 1
  while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_2_top_eco_drc.rpt -verbose 1 \
      -droute_end_iter 64} message]} {
    set cells [regexp -all -inline {No access point for (\S+)/[^/\s]+} $message]
    if {![string match *DRT-1231* $message] || ![llength $cells] || $attempt >= 3} {
      error $message
    }
    set nets {}
    foreach {- name} $cells {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "top ECO: DRT-1231 names $name, which the database does not hold: $message"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend nets [$net getName]
        }
      }
    }
    incr attempt
    utl::warn FLW 1065 "top ECO: DRT-1231 on [llength $cells] cells, wires of [llength $nets] nets\
      taken out ([lrange $nets 0 9]), detailed routing attempt $attempt"
  }
  if {![design_is_routed]} {
    utl::error FLW 1031 "top ECO: unrouted nets after detailed routing"
  }
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 1032 "top ECO: the router left $violations violations"
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -start_incremental

::rsv_eco::extract
rsv_read_constraints
::rsv_eco::upsize_scan_feeds
::rsv_eco::measure_tap_pads
::rsv_eco::assume_tap_pads
::rsv_eco::plan_port_pads
set ::rsv_eco::hold_plan [::rsv_eco::plan_hold]
::rsv_eco::fix_scan_enable_slew
::rsv_eco::remove_tap_pads
::rsv_eco::insert_port_pads
::rsv_eco::fix_hold $::rsv_eco::hold_plan
::rsv_eco::reroute

# A second hold round on the rerouted wires: rerouting moves wires of nets
# that the first plan did not time as changed, so endpoints left under 3 ps
# get a cell of their own, and only their nets are routed again.
# The port pads' output nets are named like the pads, and would lose their
# parasitics in the extraction (see route_eco.tcl)
source $::env(FLOW_SCRIPTS)/common/net_names.tcl
::rsv_eco::extract
rsv_read_constraints
set ::rsv_eco::hold_target $::rsv_eco::hold_target_second
set ::rsv_eco::partition_pins_slow 1
set ::rsv_eco::touched {}
set ::rsv_eco::added {}
set ::rsv_eco::hold_plan [::rsv_eco::plan_hold]
if {[llength $::rsv_eco::hold_plan]} {
  global_route -start_incremental
  ::rsv_eco::fix_hold $::rsv_eco::hold_plan
  ::rsv_eco::reroute
  ::rsv_eco::extract
}

# The engine's mean against the top's, read flat on the new wires: a later
# engine mean costs flat timing's input paths that much against sign-off's
# reading, an earlier one its output paths, so those paths are swapped to
# that much more than the margin.
lassign [::rsv_eco::flat_means $::env(RESULTS_DIR)/5_3_taps] means counts
set ::rsv_eco::engine_offset {}
foreach corner {slow fast} {
  set sum 0.0
  dict for {level corners} $means {
    set sum [expr {$sum + [dict get $counts $level] * [dict get $corners $corner]}]
  }
  dict set ::rsv_eco::engine_offset $corner \
    [expr {$sum / [tcl::mathop::+ {*}[dict values $counts]] - [dict get $means top $corner]}]
}
set late [dict get $::rsv_eco::engine_offset slow]
utl::info FLW 1072 [format "taps: engine's mean %+.1f ps (SS) and %+.1f ps (FF) from the top's on the new wires" \
  $late [dict get $::rsv_eco::engine_offset fast]]
set swapped [::rsv_eco::swap_setup 4.0]
if {$late > 0} {
  incr swapped [::rsv_eco::swap_setup [expr {4.0 + $late}] -from [all_inputs -no_clocks]]
} elseif {$late < 0} {
  incr swapped [::rsv_eco::swap_setup [expr {4.0 - $late}] -to [all_outputs]]
}
utl::info FLW 1035 "setup: $swapped cells to SLVT"
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
utl::info FLW 1033 [format "top ECO: setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
