# Floorplan and scan targets of the placed top
# usage: DATABASE=placed.odb CONFIG=flow/rsv_top/config.mk openroad -exit scripts/top_check_floorplan.tcl

set aspect_range {1.35 1.65}
set channel_limit 12
set top_layer M7
set partition_layer M6
set supply_layer M9
set first_chain 44
set chains 8
set longest_chain 1000
set partition_chains {
  u_slc0 {0 8}
  u_slc1 {9 17}
  u_slc2 {18 26}
  u_slc3 {27 35}
  u_sch {36 43}
}
set sides {
  left {l2_*}
  right {wr_*}
  top {clk rst_n cmd_* rsp_* scan_*}
}
# North pins stand east of the slice column, except the clock and the scan
# enable, which enter above the west strip where their trees start
# (flow/rsv_top/pins.tcl).
set west_top {clk scan_en}

foreach name {DATABASE CONFIG} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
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
set file [open $::env(CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach name {TOP_STRIP_WIDTH MACRO_ROWS_HALO_X MAX_ROUTING_LAYER RSV_SCAN_CHAINS RSV_SCAN_FIRST_CHAIN} {
  if {![dict exists $settings $name]} {
    fail "$::env(CONFIG) sets no $name"
    dict set settings $name {}
  }
}
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
} else {
  pass "signal routing ends at $top_layer"
}
if {[dict get $settings RSV_SCAN_CHAINS] != $chains || [dict get $settings RSV_SCAN_FIRST_CHAIN] != $first_chain} {
  fail "the top stitches chains from [dict get $settings RSV_SCAN_FIRST_CHAIN], [dict get $settings RSV_SCAN_CHAINS] of them, planned $chains from $first_chain"
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# outline
set aspect [expr {double([$die dy]) / [$die dx]}]
set summary [format "die %.3f by %.3f um, %.3f times as tall as wide" [microns [$die dx]] [microns [$die dy]] $aspect]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail "$summary, planned [join $aspect_range { to }]"
} else {
  pass $summary
}

# partitions: count, orientation, fixed
set slices {}
set scheduler ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rsv_slc { lappend slices $inst }
    rsv_sch { set scheduler $inst }
  }
}
if {[llength $slices] != 4 || $scheduler eq ""} {
  fail "expected four rsv_slc and one rsv_sch instance"
  puts "top_check_floorplan: FAIL ($failures)"
  exit 1
}
foreach inst [concat $slices $scheduler] {
  if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "[$inst getName] is [$inst getOrient] and [$inst getPlacementStatus], planned R0 and fixed"
  }
}

# west strip, slice channels and the write-mux channel
set slices [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $slices]
set column_left [[[lindex $slices 0] getBBox] xMin]
set column_right [[[lindex $slices 0] getBBox] xMax]
foreach inst $slices {
  if {[[$inst getBBox] xMin] != $column_left} {
    fail "[$inst getName] is out of line with the slice column"
  }
}
set strip [microns [expr {$column_left - [$core xMin]}]]
if {$strip < [dict get $settings TOP_STRIP_WIDTH]} {
  fail [format "west strip is %.3f um, planned %s" $strip [dict get $settings TOP_STRIP_WIDTH]]
} else {
  pass [format "west strip %.3f um" $strip]
}
set halo [expr {2 * [dict get $settings MACRO_ROWS_HALO_X]}]
set channels {}
for {set k 0} {$k < 3} {incr k} {
  set upper [lindex $slices $k]
  set lower [lindex $slices [expr {$k + 1}]]
  lappend channels "channel below [$upper getName]" [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
}
lappend channels "write-mux channel" [microns [expr {[[$scheduler getBBox] xMin] - $column_right}]]
foreach {label width} $channels {
  if {$width > $channel_limit || $width <= $halo} {
    fail [format "%s is %.3f um, planned above %s and at most %s" $label $width $halo $channel_limit]
  } else {
    pass [format "%s %.3f um" $label $width]
  }
}

# pins: side and layer of every signal pin, north pins clear of the column,
# supply pins on the top supply layer
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "pin $name has no shape"
    }
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $boxes {
      if {[[$shape getTechLayer] getName] ne $supply_layer} {
        fail "supply pin $name has a shape on [[$shape getTechLayer] getName]"
        break
      }
    }
    continue
  }
  set shape [lindex $boxes 0]
  set layer [[$shape getTechLayer] getName]
  if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
    fail "pin $name is on $layer, above $top_layer"
  }
  set side ""
  if {[$shape xMin] == [$die xMin]} { set side left }
  if {[$shape xMax] == [$die xMax]} { set side right }
  if {[$shape yMax] == [$die yMax]} { set side top }
  if {[$shape yMin] == [$die yMin]} { set side bottom }
  set planned ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  if {$planned eq ""} {
    fail "pin $name has no planned edge"
  } elseif {$side ne $planned
      || ($side eq "top" && [lsearch -exact $west_top $name] < 0 && [$shape xMin] <= $column_right)
      || ($side eq "top" && [lsearch -exact $west_top $name] >= 0 && [$shape xMax] >= $column_left)} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "pin $name is on the [expr {$side eq {} ? {inside} : $side}] edge at x [microns [$shape xMin]], planned $planned"
    }
  }
}
if {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more pins unplaced or off their planned edge"
}
if {!$misplaced} {
  pass "every signal pin on its planned edge at or below $top_layer, north pins east of the slice column but [join $west_top { and }] above the west strip"
}

# Partition pins stay below the top's over-partition layer, so M7 is free there.
foreach master [list [[lindex $slices 0] getMaster] [$scheduler getMaster]] {
  set high {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
        if {[lsearch $layer_order $layer] > [lsearch $layer_order $partition_layer]} {
          lappend high [$mterm getName]
        }
      }
    }
  }
  if {[llength $high]} {
    fail "[llength $high] pins of [$master getName] lie above $partition_layer, such as [lindex $high 0]"
  } else {
    pass "every signal pin of [$master getName] at or below $partition_layer"
  }
}

# Follows buffers from a net to the scan inputs of flops or of partitions.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[$master isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      lappend loads [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[string match BUF* [$master getName]]} {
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

# partitions' chains: scan_in reaches the partition's own scan input
dict for {name range} $partition_chains {
  lassign $range low high
  set wrong {}
  for {set chain $low} {$chain <= $high} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $loads] != 1 || ![string match "$name/scan_in*" [lindex $loads 0]]} {
      lappend wrong $chain
    }
  }
  if {[llength $wrong]} {
    fail "scan_in of chains [join $wrong {, }] does not reach $name alone"
  } else {
    pass "chains $low to $high enter $name"
  }
}

# the top's own chains, from each scan_in through SI and QN to its scan_out
set on_chain {}
for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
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
    if {[llength $loads] > 1 || [string match */* [lindex $loads 0]]} {
      fail "chain $chain forks or enters a partition after $length flops"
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
  if {$length == 0} {
    fail "chain $chain holds no flop"
  } elseif {![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  } elseif {$length > $longest_chain} {
    fail "chain $chain holds $length flops, more than $longest_chain"
  } else {
    pass "chain $chain: $length flops"
  }
}
set spare_flops 0
set unchained 0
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
    incr unchained
    if {$unchained <= 10} {
      fail "scan flop [$inst getName] is on no chain"
    }
  }
}
if {$unchained > 10} {
  fail "[expr {$unchained - 10}] more scan flops on no chain"
}
pass "[dict size $on_chain] top flops on chains, $spare_flops spare flops with their clocks tied off"

if {$failures} {
  puts "top_check_floorplan: FAIL ($failures)"
  exit 1
}
puts "top_check_floorplan: PASS"
exit 0
