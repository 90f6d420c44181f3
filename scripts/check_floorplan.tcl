# Floorplan and scan targets of a placed partition
# usage: LEVEL=rsv_slc DATABASE=placed.odb CONFIG=flow/rsv_slc/config.mk openroad -exit scripts/check_floorplan.tcl

set targets {
  rsv_slc {
    utilization 52
    macros 2
    bank_channel 18.42
    chains 9
    longest_chain 1000
    top_layer M6
    supply_layer M6
    sides {
      left {ret_valid* ret_data* ret_tag* lane_free*}
      right {sec_* cand_* pick_* rgn_* cfg_*}
      top {clk rst_n scan_*}
    }
  }
  rsv_sch {
    utilization 56
    macros 0
    bank_channel 0
    chains 8
    longest_chain 1000
    top_layer M6
    supply_layer M6
    sides {
      left {req_* wsec_* cand_* pick_* rgn_*}
      right {wr_* rst_port_n}
      top {clk rst_n job_* cfg_* scan_*}
    }
  }
}

foreach name {LEVEL DATABASE CONFIG} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set database $::env(DATABASE)
set config $::env(CONFIG)
if {![dict exists $targets $level]} {
  puts "FAIL no targets for $level"
  exit 1
}
set target [dict get $targets $level]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}

# flow settings
set settings {}
set file [open $config]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {CORE_AREA DIE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y RSV_SCAN_CHAINS} {
  if {![dict exists $settings $name]} {
    fail "$config sets no $name"
    dict set settings $name {}
  }
}
if {[dict get $settings MAX_ROUTING_LAYER] ne [dict get $target top_layer]} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not [dict get $target top_layer]"
} else {
  pass "signal routing ends at [dict get $target top_layer]"
}
if {[dict get $settings RSV_SCAN_CHAINS] != [dict get $target chains]} {
  fail "RSV_SCAN_CHAINS is [dict get $settings RSV_SCAN_CHAINS], not [dict get $target chains]"
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set core_setting [lmap value [dict get $settings CORE_AREA] {expr {round($value * $dbu)}}]
if {$core_setting ne [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
  fail "core area in the database differs from CORE_AREA"
}

# utilization: cells without fill, decap and tap, plus macros, over the core
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
# The core is sized for the final utilization with 10% growth from placement
# on, so the placed figure must leave that room and not much more.
set ceiling [dict get $target utilization]
set floor [expr {$ceiling / 1.10 - 8}]
set summary [format "utilization %.1f%% (%.0f of %.0f um2), final target %d%%" $utilization $cell_area $core_area $ceiling]
if {$utilization > $ceiling || $utilization < $floor} {
  fail "$summary, placed range [format %.1f $floor] to $ceiling"
} else {
  pass $summary
}

# macros: count, orientation, flush with the core, pins facing the logic, keep-outs
if {[llength $macros] != [dict get $target macros]} {
  fail "[llength $macros] macros, planned [dict get $target macros]"
}
# Cells after global placement are not on rows yet, so there the keep-outs are
# held by the rows alone.
set row_heights {}
foreach row [$block getRows] {
  dict set row_heights [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_heights [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}

set pin_edges {}
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY MX R180}} {
    fail "$name is turned [$macro getOrient], so its M4 pins leave across the tracks"
  }
  if {[$box yMax] != [$core yMax] && [$box yMin] != [$core yMin]
      && [$box xMin] != [$core xMin] && [$box xMax] != [$core xMax]} {
    fail "$name is not flush with a core edge"
  }
  # the side that holds the signal pins
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set pin_side [expr {[tcl::mathfunc::min {*}$pin_x] - [$box xMin] < [$box xMax] - [tcl::mathfunc::max {*}$pin_x] ? "west" : "east"}]
  set pin_edge [expr {$pin_side eq "west" ? [$box xMin] : [$box xMax]}]
  lappend pin_edges [list $pin_edge $pin_side $name]
  pass "$name [$macro getOrient], pins on its $pin_side edge"
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$keep_out xMax] && [$keep_out xMin] < [$row_box xMax]
        && [$row_box yMin] < [$keep_out yMax] && [$keep_out yMin] < [$row_box yMax]} {
      incr rows
    }
  }
  set intruders 0
  if {$legal} {
    foreach inst [$block getInsts] {
      if {$inst eq $macro || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < [$keep_out xMax] && [$keep_out xMin] < [$cell xMax]
          && [$cell yMin] < [$keep_out yMax] && [$keep_out yMin] < [$cell yMax]} {
        incr intruders
      }
    }
  }
  if {$rows || $intruders} {
    fail "keep-out of $name holds $rows rows and $intruders cells"
  } elseif {$legal} {
    pass "keep-out of $name holds no row and no cell"
  } else {
    pass "keep-out of $name holds no row (cells are not legalized yet)"
  }
}

# Both banks have their pins on their west edge, on one 0.432 um grid from the
# core's west edge (sites, M3 and M5 tracks all repeat there), and one channel
# lies between the west bank's east edge and the east bank's pin edge.
if {[llength $pin_edges] == 2} {
  lassign [lsort -integer -index 0 $pin_edges] west east
  set west_box [[$block findInst [lindex $west 2]] getBBox]
  set channel [microns [expr {[lindex $east 0] - [$west_box xMax]}]]
  set grid [expr {round(0.432 * $dbu)}]
  set off_grid {}
  foreach edge [list $west $east] {
    if {([lindex $edge 0] - [$core xMin]) % $grid} {
      lappend off_grid [lindex $edge 2]
    }
  }
  if {[lindex $west 1] ne "west" || [lindex $east 1] ne "west"} {
    fail "bank pins do not both face west: [lindex $west 2] has its pins on its [lindex $west 1] edge, [lindex $east 2] on its [lindex $east 1] edge"
  } elseif {[llength $off_grid]} {
    fail "pin edge off the 0.432 um grid from the core's west edge: $off_grid"
  } elseif {abs($channel - [dict get $target bank_channel]) > 0.06} {
    fail "bank channel is [format %.2f $channel] um, planned [dict get $target bank_channel]"
  } else {
    pass "both banks' pins face west on the 0.432 um grid, with a [format %.2f $channel] um channel between them"
  }
} elseif {[llength $pin_edges]} {
  fail "[llength $pin_edges] macros, and the bank rule is for a pair"
}

# pins: side and layer of every signal pin, and supply pins on the supply layer
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layer_order [dict get $target top_layer]]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $boxes {
      if {[[$shape getTechLayer] getName] ne [dict get $target supply_layer]} {
        fail "supply pin $name has a shape on [[$shape getTechLayer] getName]"
        break
      }
    }
    continue
  }
  set shape [lindex $boxes 0]
  set layer [[$shape getTechLayer] getName]
  if {[lsearch $layer_order $layer] > $top_index} {
    fail "pin $name is on $layer, above [dict get $target top_layer]"
  }
  set side ""
  if {[$shape xMin] == [$die xMin]} { set side left }
  if {[$shape xMax] == [$die xMax]} { set side right }
  if {[$shape yMax] == [$die yMax]} { set side top }
  if {[$shape yMin] == [$die yMin]} { set side bottom }
  set planned ""
  dict for {edge patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  if {$planned eq ""} {
    fail "pin $name has no planned edge"
  } elseif {$side ne $planned} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "pin $name is on the [expr {$side eq {} ? {inside} : $side}] edge, planned $planned"
    }
  }
}
if {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more pins off their planned edge"
}
if {!$misplaced} {
  pass "every signal pin on its planned edge at or below [dict get $target top_layer]"
}

# scan chains, from each scan_in through SI and QN to its scan_out
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[string match BUF* $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && [reaches_port [[$inst findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}

set on_chain {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set broken 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      fail "chain $chain forks after $length flops"
      set broken 1
      break
    }
    set flop [lindex $loads 0]
    if {[dict exists $on_chain [$flop getName]]} {
      fail "chain $chain meets [$flop getName] a second time"
      set broken 1
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at an open QN after $length flops"
      set broken 1
      break
    }
  }
  if {$broken} {
    continue
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  } elseif {$length > [dict get $target longest_chain]} {
    fail "chain $chain holds $length flops, more than [dict get $target longest_chain]"
  } else {
    pass "chain $chain: $length flops"
  }
}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    set clock [[$inst findITerm CLK] getNet]
    set driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      fail "spare flop [$inst getName] has a live clock"
    }
  } elseif {![dict exists $on_chain [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  }
}
pass "[dict size $on_chain] flops on chains, $spare_flops spare flops with their clocks tied off"

if {$failures} {
  puts "check_floorplan $level: FAIL ($failures)"
  exit 1
}
puts "check_floorplan $level: PASS"
exit 0
