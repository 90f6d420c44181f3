# The top's placeable corridors, and paths that stay in them
#
# Over a partition the top has no rows, so a buffer placed there is moved by
# legalization into the nearest channel, and the wire to it detours (128 ps of
# wire on the clock's root in route-top-4). Trees that the top's own scripts
# build (the clock spine, the scan enable) therefore run along the corridors
# alone: the west strip, the north lane above the slice column, the channel
# between the slice column and SCH (the mux channel) and the north-east corner
# above SCH. Every figure is in database units.

proc rsv_top_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set column_left [$core xMax]
  set column_right [$core xMin]
  set sch ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "rsv_slc"} {
      set column_left [expr {min($column_left, [$box xMin])}]
      set column_right [expr {max($column_right, [$box xMax])}]
    } elseif {$master eq "rsv_sch"} {
      set sch $box
    }
  }
  if {$sch eq "" || $column_left >= $column_right} {
    utl::error FLW 980 "corridors: no slice column or no SCH in the top"
  }
  set ::rsv_top(dbu) $dbu
  set ::rsv_top(column_left) $column_left
  set ::rsv_top(column_right) $column_right
  set ::rsv_top(sch_left) [$sch xMin]
  set ::rsv_top(sch_top) [$sch yMax]
  # trunk lines: the west strip 3 um off the column, the middle of the mux
  # channel, and the middle of the north lane
  set ::rsv_top(strip_x) [expr {$column_left - 3 * $dbu}]
  set ::rsv_top(mux_x) [expr {($column_right + [$sch xMin]) / 2}]
  set ::rsv_top(lane_y) [expr {[$core yMax] - int(1.5 * $dbu)}]
  # The slices' clock and scan pins sit a few um into the channels between
  # slices, east of the strip, and the strip's region takes them in.
  set ::rsv_top(west_limit) [expr {$column_left + 15 * $dbu}]
}

# Region of a point: W (the west strip), NE (above SCH) or M (the mux channel
# and anything else east of the strip)
proc rsv_top_region {x y} {
  if {$x < $::rsv_top(west_limit)} {
    return W
  } elseif {$y > $::rsv_top(sch_top)} {
    return NE
  }
  return M
}

# A Manhattan path from one point to another through the corridors. Within
# the west strip and within the east it bends once, vertical leg first. From
# the strip to the east it runs up the strip, along the north lane and down.
proc rsv_top_path {x0 y0 x1 y1} {
  set west0 [expr {[rsv_top_region $x0 $y0] eq "W"}]
  set west1 [expr {[rsv_top_region $x1 $y1] eq "W"}]
  if {$west0 == $west1} {
    if {!$west0 && [rsv_top_region $x0 $y0] ne [rsv_top_region $x1 $y1]} {
      # between the mux channel and the corner above SCH: along the channel
      set x [expr {$::rsv_top(mux_x)}]
      return [list [list $x0 $y0] [list $x $y0] [list $x $y1] [list $x1 $y1]]
    }
    return [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  }
  set lane $::rsv_top(lane_y)
  set x_start [expr {$west0 ? $x0 : $::rsv_top(mux_x)}]
  set x_end [expr {$west1 ? $x1 : $::rsv_top(mux_x)}]
  return [list [list $x0 $y0] [list $x_start $y0] [list $x_start $lane] [list $x_end $lane] \
    [list $x_end $y1] [list $x1 $y1]]
}

# Drops repeated points, so that no leg has zero length
proc rsv_top_clean_path {points} {
  set result [list [lindex $points 0]]
  foreach point [lrange $points 1 end] {
    if {$point ne [lindex $result end]} {
      lappend result $point
    }
  }
  return $result
}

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
    while {$at <= $length && $length > 0} {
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

# Middle of a set of {x y ...} items, pulled into the corridor of its region:
# the mux channel's middle for M, above SCH for NE, into the strip for W
proc rsv_top_region_middle {region items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  set x [expr {int($sum_x / [llength $items])}]
  set y [expr {int($sum_y / [llength $items])}]
  set dbu $::rsv_top(dbu)
  switch $region {
    W { set x [expr {min($x, $::rsv_top(column_left) - 2 * $dbu)}] }
    NE { set y [expr {max($y, $::rsv_top(sch_top) + 2 * $dbu)}] }
    M { set x $::rsv_top(mux_x) }
  }
  return [list $x $y]
}

proc rsv_iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves the loads of a net onto one net per region, each driven by a buffer
# at its loads' middle, which the net's driver reaches through repeaters
# every `spacing` along the corridors. Returns a dict from region to the
# region's buffer.
proc rsv_top_split_by_region {net master stem spacing {repeat 1}} {
  set block [ord::get_db_block]
  set loads {}
  set driver_at ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_at [rsv_iterm_center $iterm]
    } elseif {[$iterm isInputSignal]} {
      lassign [rsv_iterm_center $iterm] x y
      dict lappend loads [rsv_top_region $x $y] [list $x $y $iterm]
    }
  }
  if {$driver_at eq ""} {
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set driver_at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {min(([$box yMin] + [$box yMax]) / 2, $::rsv_top(lane_y))}]]
    }
  }
  if {$driver_at eq ""} {
    utl::error FLW 981 "corridors: no driver on [$net getName]"
  }
  set buffers {}
  dict for {region items} $loads {
    lassign [rsv_top_region_middle $region $items] x y
    set input $net
    if {$repeat} {
      lassign $driver_at driver_x driver_y
      set line [rsv_buffer_line $master "${stem}_feed_$region" \
        [rsv_top_clean_path [rsv_top_path $driver_x $driver_y $x $y]] $spacing $net]
      if {[llength $line]} {
        set input [lindex $line end 0]
      }
    }
    set output [rsv_add_buffer $master "${stem}_region_$region" $x $y $input]
    foreach item $items {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $output
    }
    dict set buffers $region [$block findInst "${stem}_region_$region"]
    utl::info FLW 982 [format "%s: %d loads in region %s, buffer at (%.1f, %.1f) um" \
      [$net getName] [llength $items] $region [expr {$x / double($::rsv_top(dbu))}] [expr {$y / double($::rsv_top(dbu))}]]
  }
  return $buffers
}

# Two-pin nets between a partition pin and a port, a port's buffer or
# another partition's pin, longer than `min_length`, get repeaters every
# `spacing` along the corridors. Left to repair, such a wire crossed the
# slice column unbuffered (scan_in[27] to u_slc3, 290 ps and 875 ps of slew
# in cts-top-8).
proc rsv_top_feed_partition_nets {master spacing min_length} {
  set block [ord::get_db_block]

  # The timing-driven placer has already buffered some of these wires on a
  # straight line over the slice column. Such chains of single-load repair
  # buffers are taken out first.
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
        set buffer ""
        foreach other [$net getITerms] {
          set candidate [$other getInst]
          if {$candidate ne $inst && [regexp {^(place|rebuffer|wire|split)[0-9]+$} [$candidate getName]] \
            && [string match BUF* [[$candidate getMaster] getName]]} {
            set buffer $candidate
          }
        }
        if {$buffer eq ""} break
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        set far [expr {$input eq $net ? $output : $input}]
        if {[llength [$far getITerms]] + [llength [$far getBTerms]] != 2} break
        odb::dbInst_destroy $buffer
        foreach other [$far getITerms] {
          $other disconnect
          $other connect $net
        }
        foreach other [$far getBTerms] {
          $other disconnect
          $other connect $net
        }
        odb::dbNet_destroy $far
        incr removed
      }
    }
  }

  set fed 0
  set repeaters 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] != 2} continue
    set ends {}
    set partition 0
    set driver_end ""
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        incr partition
        set box [$iterm getBBox]
        set at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[string match *_buffer [$inst getName]] || [regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        set at [rsv_iterm_center $iterm]
      } else {
        set at ""
      }
      if {$at eq ""} break
      if {[$iterm isOutputSignal]} {
        set driver_end [llength $ends]
      }
      lappend ends $at
    }
    if {[llength $ends] != [llength $iterms] || $partition == 0} continue
    foreach bterm $bterms {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {min(([$box yMin] + [$box yMax]) / 2, $::rsv_top(lane_y))}]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_end [expr {[llength $ends] - 1}]
      }
    }
    if {$driver_end eq ""} continue
    set load_end [expr {1 - $driver_end}]
    lassign [lindex $ends $driver_end] x0 y0
    lassign [lindex $ends $load_end] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) < $min_length} continue

    # the load's terminal moves to the end of the line
    set load_term [expr {$load_end < [llength $iterms] ? [lindex $iterms $load_end] : [lindex $bterms 0]}]
    set stem "feed_[regsub -all {[^A-Za-z0-9]+} [$net getName] _]"
    set line [rsv_buffer_line $master $stem [rsv_top_clean_path [rsv_top_path $x0 $y0 $x1 $y1]] $spacing $net]
    if {![llength $line]} continue
    set last [lindex $line end 0]
    $load_term disconnect
    $load_term connect $last
    incr fed
    incr repeaters [llength $line]
  }
  global_connect
  utl::info FLW 986 "corridor repeaters: $repeaters on $fed nets to and from the partitions, $removed placement buffers taken out"
}
