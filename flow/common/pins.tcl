# Pin placement shared by the partitions

source $::env(FLOW_SCRIPTS)/common/grid.tcl

# Port names that match any of the patterns, in dictionary order.
proc rsv_port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    utl::error FLW 901 "no port matches $patterns"
  }
  return [lsort -dictionary -unique $names]
}

# Whether a track at this distance from the core edge runs under a supply strap.
proc rsv_under_strap {layer offset} {
  if {![dict exists $::rsv_straps $layer]} {
    return 0
  }
  lassign [dict get $::rsv_straps $layer] strap_offset width spacing pitch
  set clearance 0.06
  set phase [expr {fmod($offset - $strap_offset + $clearance, $pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $pitch}]
  }
  return [expr {$phase < 2 * $width + $spacing + 2 * $clearance}]
}

# Places the named pins in order along one edge, spread over every other
# track of the given layers, leaving tracks under supply straps and 1 um at
# each corner free.
proc rsv_place_edge {edge layers names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set vertical [expr {$edge in {left right}}]

  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$vertical} {
      set tracks [$grid getGridY]
      set low [expr {[$die yMin] + $dbu}]
      set high [expr {[$die yMax] - $dbu}]
      set origin [$core yMin]
    } else {
      set tracks [$grid getGridX]
      set low [expr {[$die xMin] + $dbu}]
      set high [expr {[$die xMax] - $dbu}]
      set origin [$core xMin]
    }
    set index 0
    foreach position $tracks {
      if {$index % 2 == 0 && $position >= $low && $position <= $high
          && ![rsv_under_strap $layer_name [expr {($position - $origin) / double($dbu)}]]} {
        lappend slots [list $position $layer_name [$layer getWidth]]
      }
      incr index
    }
  }
  set slots [lsort -integer -index 0 $slots]

  set count [llength $names]
  if {$count > [llength $slots]} {
    utl::error FLW 902 "$count pins need more than the [llength $slots] slots on the $edge edge"
  }

  set length 0.2
  for {set pin 0} {$pin < $count} {incr pin} {
    set slot [lindex $slots [expr {int(($pin + 0.5) * [llength $slots] / $count)}]]
    lassign $slot position layer_name width
    set width [expr {$width / double($dbu)}]
    set along [expr {$position / double($dbu)}]
    switch $edge {
      left   { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      right  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      bottom { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      top    { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    if {$vertical} {
      set size [list $length $width]
    } else {
      set size [list $width $length]
    }
    place_pin -pin_name [lindex $names $pin] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
  }
}
