# After detailed routing: the last setup misses, mended on the routed
# database before fill by threshold-voltage swaps

# An LVT or RVT cell and its SLVT twin share footprint and pins, so a swap
# leaves every wire valid and needs no routing. The resizer can't work on a
# detailed-routed database here: without global routes its edits crash the
# router's callbacks, and with incremental global routing it stops on
# RSZ-0074 for the nets it changes.

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# The scan-enable tree names each buffer and its output net alike, and so
# do the top's clock spine buffers. The extraction then writes nodes that the
# timer reads as the buffer's pins, and those nets lose their parasitics
# (the routed reading of route-top-10 gave -50 ps of hold where sign-off
# read -7.7 ps). Every level therefore renames those nets before it
# extracts, as the final report does in any case.
source $::env(FLOW_SCRIPTS)/common/net_names.tcl

# Parasitics of the routed wires, as the final report extracts them. The
# extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the database it reads, and this one is written
# out as the fill step's result (Min_Area faults by the thousand otherwise).
set scratch $::env(RESULTS_DIR)/5_2_route_eco
write_db $scratch.odb
exec env RSV_ECO_DATABASE=$scratch.odb RSV_ECO_SPEF=$scratch.spef \
  openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_spef $scratch.spef
file delete $scratch.odb $scratch.spef

# A few picoseconds of margin cover the difference between the flow's
# extraction and sign-off's. find_timing_paths takes the margin in the
# user's unit (ps), as given.
set setup_margin 4.0
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 969 [format "routed database: setup %.1f ps" $setup_before]

# Setup swaps, each round on the paths still under the margin. The top's
# ECO calls this again on its rerouted database, at the slow corner.
proc rsv_swap_setup {margin args} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay max {*}$args -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $margin]
    if {![llength $paths]} break
    set candidates {}
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq ""} continue
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> stem]} continue
        # clock buffers stay as built
        if {[regexp {^(clkbuf|clk_|delaybuf|cts)} [$inst getName]]} continue
        set twin [$db findMaster ${stem}_ASAP7_75t_SL]
        if {$twin ne "NULL"} {
          dict set candidates [$inst getName] $twin
        }
      }
    }
    if {![dict size $candidates]} break
    dict for {name twin} $candidates {
      [$block findInst $name] swapMaster $twin
      incr swapped
    }
    utl::info FLW 971 [format "round %d: %d paths under %.1f ps, %d cells to SLVT" \
      $round [llength $paths] $margin [dict size $candidates]]
  }
  return $swapped
}
set swapped [rsv_swap_setup $setup_margin]

# Design-rule slew: a driver whose loads come within 10% of the library's
# 320 ps limit goes to its SLVT twin, which drives harder on the same wires
# (a BUFx10 into 72 loads of SCH read 324 ps at FF in sign-off).
set slew_limit 288.0
set slew_swaps 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] < 9} continue
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
  }
  if {$driver eq "" || $worst < $slew_limit} continue
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$driver getMaster] getName] -> stem]} continue
  set twin [$db findMaster ${stem}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  $driver swapMaster $twin
  incr slew_swaps
  utl::info FLW 973 [format "%s drives %s at %.1f ps of slew, now %s" [$driver getName] [$net getName] $worst [$twin getName]]
}

utl::info FLW 972 [format "timing ECO: %d cells to SLVT for setup and %d for slew, setup %.1f ps (was %.1f), hold %.1f ps" $swapped $slew_swaps \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] $setup_before [sta::time_sta_ui [sta::worst_slack_cmd min]]]
