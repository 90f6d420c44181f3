# Pin edges

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

set column_right 0
set column_left [expr {[$die xMax] / $dbu}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { $master == "rsv_slc" } {
    set column_right [expr {max($column_right, [$box xMax] / $dbu)}]
    set column_left [expr {min($column_left, [$box xMin] / $dbu)}]
  } elseif { $master == "rsv_sch" } {
    set sch_bottom [expr {[$box yMin] / $dbu}]
    set sch_top [expr {[$box yMax] / $dbu}]
  }
}

# L2 ports along the whole west edge
set_io_pin_constraint -region left:* -pin_names [port_names {l2_*}]

# Write port opposite SCH
set_io_pin_constraint -region right:$sch_bottom-$sch_top -pin_names [port_names {wr_*}]

# North pins stay east of the slice column, because over a partition the top
# has no layer to bring a pin down to its logic.
set north_left [expr {$column_right + 1}]
set north_right [expr {[$die xMax] / $dbu - 1}]
set_io_pin_constraint -region top:$north_left-$north_right \
  -pin_names [port_names {rst_n cmd_* rsp_* scan_in* scan_out*}]

# The clock and the scan enable enter above the west strip, where most of
# their loads lie: the clock's spine runs down the strip by the slices' clock
# pins (from the north-east corner it first ran 210 um along the north lane),
# and along the north lane to SCH and the corner above it.
set_io_pin_constraint -region top:1-[expr {$column_left - 2}] -pin_names {clk scan_en}
