# Buffer tree for the scan enable

# The scan stitch leaves scan_en_buffered driving every scan flop and clock
# gate of the level (8,458 loads in the slice). The flow's repair_design
# leaves that net as it is, even with a fanout limit set, so the tree is built
# here: the loads are cut into groups of at most `fanout` by location (columns
# by x, then runs by y inside a column), each group gets a buffer at its
# centroid, and the buffers' inputs are grouped the same way, at most
# `upper_fanout` a group since they lie far apart, until the driver is left
# with at most `upper_fanout` loads. Detailed placement legalizes the new
# buffers, and repair after the clock tree sizes them for timing.

proc rsv_group_by_location {points fanout} {
  set count [llength $points]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set columns [expr {max(1, int(ceil(sqrt($groups))))}]
  set per_column [expr {($count + $columns - 1) / $columns}]
  set result {}
  set by_x [lsort -integer -index 0 $points]
  for {set start 0} {$start < $count} {incr start $per_column} {
    set column [lsort -integer -index 1 [lrange $by_x $start [expr {$start + $per_column - 1}]]]
    set column_groups [expr {([llength $column] + $fanout - 1) / $fanout}]
    set size [expr {([llength $column] + $column_groups - 1) / $column_groups}]
    for {set first 0} {$first < [llength $column]} {incr first $size} {
      lappend result [lrange $column $first [expr {$first + $size - 1}]]
    }
  }
  return $result
}

proc rsv_fanout_tree {net_name leaf_master upper_master fanout upper_fanout} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 920 "fanout tree: no net $net_name"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set stem [string map {[ _ ] {}} $net_name]
  set level 0
  set buffers 0
  while {[llength $loads] > ($level == 0 ? $fanout : $upper_fanout)} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_master : $upper_master}]]
    set group_size [expr {$level == 0 ? $fanout : $upper_fanout}]
    set next {}
    set index 0
    foreach group [rsv_group_by_location $loads $group_size] {
      set name "${stem}_tree${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm connect $out
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm Y] connect $out
      [$buffer findITerm A] connect $net
      set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set loads $next
    incr level
  }

  # The upper buffers can lie across the whole level from the driver, so the
  # tree gets a root at their centroid, fed through repeaters every
  # `spacing` um on the straight line from the driver.
  set spacing 50
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $loads] > 1} {
    set master [[ord::get_db] findMaster $upper_master]
    set root [odb::dbInst_create $block $master "${stem}_root"]
    set out [odb::dbNet_create $block "${stem}_root"]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load x y iterm
      $iterm connect $out
      incr sum_x $x
      incr sum_y $y
    }
    [$root findITerm Y] connect $out
    [$root findITerm A] connect $net
    set root_x [expr {$sum_x / [llength $loads]}]
    set root_y [expr {$sum_y / [llength $loads]}]
    $root setLocation [expr {$root_x - [$master getWidth] / 2}] [expr {$root_y - [$master getHeight] / 2}]
    $root setPlacementStatus PLACED
    incr buffers

    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL"} {
      lassign [$driver getLocation] driver_x driver_y
      set length [expr {abs($root_x - $driver_x) + abs($root_y - $driver_y)}]
      set repeaters [expr {int($length / ($spacing * $dbu))}]
      set sink [$root findITerm A]
      for {set index $repeaters} {$index >= 1} {incr index -1} {
        set repeater [odb::dbInst_create $block $master "${stem}_repeater$index"]
        set feed [odb::dbNet_create $block "${stem}_repeater$index"]
        $sink connect $feed
        [$repeater findITerm Y] connect $feed
        [$repeater findITerm A] connect $net
        set fraction [expr {double($index) / ($repeaters + 1)}]
        $repeater setLocation [expr {int($driver_x + ($root_x - $driver_x) * $fraction)}] \
          [expr {int($driver_y + ($root_y - $driver_y) * $fraction)}]
        $repeater setPlacementStatus PLACED
        set sink [$repeater findITerm A]
        incr buffers
      }
    }
  }
  global_connect
  utl::info FLW 921 "fanout tree on $net_name: $buffers buffers in $level levels, [llength $loads] loads left on the driver"
}
