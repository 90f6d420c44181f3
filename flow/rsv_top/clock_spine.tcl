# After the top's clock tree: the partitions' spine, balanced against the registers

source $::env(TOP_FLOW_DIR)/clock_report.tcl
source $::env(TOP_FLOW_DIR)/corridors.tcl
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
rsv_top_geometry
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set spine_master [$db findMaster BUFx12f_ASAP7_75t_L]
set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
set spacing [expr {45 * $dbu}]





# Connects a pin to the nearest spine buffer on its side of the die, through
# a branch of its own along the corridors where that is more than 30 um away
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
      [rsv_top_clean_path [rsv_top_path $x $y $pin_x $pin_y]] $spacing $net]
    if {[llength $branch]} {
      set net [lindex $branch end 0]
    }
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}



# Removes the builder's buffers and inverters that are left without loads,
# up to the port; its dummy loads do not keep a net alive
proc rsv_remove_unloaded_clock_cells {} {
  set block [ord::get_db_block]
  set removed 0
  for {set changed 1} {$changed} {} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(clkbuf|delaybuf|cts)} [$inst getName]]} continue
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      set dummies {}
      set live [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] eq $inst} continue
          if {[string match clkload* [[$iterm getInst] getName]]} {
            lappend dummies [$iterm getInst]
          } else {
            set live 1
          }
        }
      }
      if {$live} continue
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

# The builder's cells between the clock port and the region roots go: the
# roots are fed from the spine.
set clock_net [$block findNet clk]
dict for {region root} $::rsv_clock_regions {
  [$root findITerm A] disconnect
}
set removed [rsv_remove_unloaded_clock_cells]
utl::info FLW 983 "clock spine: $removed builder cells above the region roots removed, [llength [$clock_net getITerms]] loads left on clk"

# Spine: from the clock pin along the north lane, one trunk down the west
# strip by the slices' clock pins and one down the mux channel to the
# lowest tap east of the column
set port [$block findBTerm clk]
set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set lane_y $::rsv_top(lane_y)
set lowest_west $lane_y
set lowest_east $lane_y
foreach name $::rsv_partition_clock_pins {
  lassign [rsv_pin_center [[$block findInst $name] findITerm clk]] x y
  if {[rsv_top_region $x $y] eq "W"} {
    set lowest_west [expr {min($lowest_west, $y)}]
  } else {
    set lowest_east [expr {min($lowest_east, $y)}]
  }
}
dict for {region root} $::rsv_clock_regions {
  lassign [rsv_pin_center [$root findITerm A]] x y
  if {$region eq "W"} {
    set lowest_west [expr {min($lowest_west, $y)}]
  } else {
    set lowest_east [expr {min($lowest_east, $y)}]
  }
}
set nodes(W) [rsv_buffer_line $spine_master clk_spine_w [rsv_top_clean_path [list \
  [list $port_x $lane_y] [list $::rsv_top(strip_x) $lane_y] [list $::rsv_top(strip_x) $lowest_west]]] \
  $spacing $clock_net]
set nodes(E) [rsv_buffer_line $spine_master clk_spine_e [rsv_top_clean_path [list \
  [list $port_x $lane_y] [list $::rsv_top(mux_x) $lane_y] [list $::rsv_top(mux_x) $lowest_east]]] \
  $spacing $clock_net]
proc rsv_side {iterm} {
  lassign [rsv_pin_center $iterm] x y
  return [expr {[rsv_top_region $x $y] eq "W" ? "W" : "E"}]
}

foreach name $::rsv_partition_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  rsv_tap_spine $pin $nodes([rsv_side $pin]) "clk_spine_[string map {u_ {}} $name]" $spine_master $spacing
}
dict for {region root} $::rsv_clock_regions {
  set pin [$root findITerm A]
  rsv_tap_spine $pin $nodes([rsv_side $pin]) "clk_spine_region_$region" $spine_master $spacing
}
detailed_placement

# Gate taps: every clock gate leaves its region's tree for the spine, so
# that the tap balance sets its arrival against its own registers. The L2
# landing gates are padded to arrive the plan's lead ahead of the registers'
# mean: the L2 inputs have a minimum delay of 0 at the mean, so an early
# capture clock there meets hold without a delay buffer on each of the 1,064
# data and tag bits, and their setup budget leaves far more than the lead.
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach gate [$block getInsts] {
  if {![rsv_is_clock_gate $gate]} continue
  set registers [top_clock_gated_registers $gate]
  if {![llength $registers]} {
    utl::error FLW 995 "clock spine: no register below [$gate getName]"
  }
  set stem "clk_spine_[regsub -all {[^A-Za-z0-9]+} [string map {u_ {}} [$gate getName]] _]"
  set pin [$gate findITerm CLK]
  rsv_tap_spine $pin $nodes([rsv_side $pin]) $stem $spine_master $spacing
  utl::info FLW 996 "[$gate getName]: [llength $registers] registers, now on the spine"
}
utl::info FLW 1004 "clock spine: [rsv_remove_unloaded_clock_cells] builder cells left without loads removed"
detailed_placement

# Leaves split to 20 um, each gate's branch made two stages deep, leaves
# balanced inside each region and below each gate, then every tap up to the
# latest
rsv_split_leaves 20
foreach gate [$block getInsts] {
  if {[rsv_is_clock_gate $gate]} {
    rsv_flatten_gate $gate 50
  }
}
detailed_placement
rsv_balance_leaves [rsv_gate_registers]
rsv_balance_taps [rsv_collect_taps]
global_connect

# Hold repair here may use the library's hold buffers, which the platform's
# dont-use list bars along with the other weak xp cells. An HB4xp67 gives
# about 30 ps at FF where a BUFx2 gives 11, and the top's input ports need
# that much for their zero minimum delay.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

source $::env(FLOW_SCRIPTS)/common/post_cts.tcl
