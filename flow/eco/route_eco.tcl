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

# parasitics of the routed wires, as the final report extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
read_spef $spef
file delete $spef

# A few picoseconds of margin cover the difference between the flow's
# extraction and sign-off's.
set setup_margin 4.0
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 970 [format "routed database: setup %.1f ps" $setup_before]

set swapped 0
for {set round 0} {$round < 6} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max [sta::time_ui_sta $setup_margin]]
  if {![llength $paths]} break
  set candidates {}
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> stem vt]} continue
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
    $round [llength $paths] $setup_margin [dict size $candidates]]
}
utl::info FLW 972 [format "timing ECO: %d cells to SLVT, setup %.1f ps (was %.1f), hold %.1f ps" $swapped \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] $setup_before [sta::time_sta_ui [sta::worst_slack_cmd min]]]
