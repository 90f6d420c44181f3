# Worst setup and hold slack at the boundary pins of a level, one line a pin

# Both readings take the pins' slack with clock reconvergence pessimism
# removal off. With it on, OpenSTA keeps one arrival per clock edge at a
# pin, and the required time that it carries back from an endpoint holds
# the CRPR credit of the path with the worst arrival there, not of the
# path through the pin: a pin whose own path shares a long clock trunk
# with its capture register then reads the credit of another, or the
# reverse (tests/view_check/crpr_vertex_slack.tcl shows both readings on a
# small netlist). Without CRPR the pin's slack is that of its worst path.
# A view hides the partition's clock tree inside its arcs, so the common
# clock path of a path through a view ends at the partition's clock pin,
# where flat it may go on inside: a view's credit is never the larger.
# The session's own timing checks keep CRPR: call this after them, and
# boundary_crpr_restore after the boundary lines.
proc boundary_crpr_off {stream} {
  set ::boundary_crpr_was [sta::crpr_enabled]
  sta::set_crpr_enabled 0
  sta::find_requireds
  puts $stream "crpr off"
}
proc boundary_crpr_restore {} {
  sta::set_crpr_enabled $::boundary_crpr_was
}

# A hierarchical pin is no vertex of the timing graph, so its slack is read
# at the leaf loads of its net on the far side: inside the instance for an
# input, outside it for an output. Every path through the pin passes one of
# them, and no other path does.
proc boundary_loads {pin} {
  set instance [get_full_name [$pin instance]]/
  set inside [expr {[get_property $pin direction] eq "input"}]
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  set loads {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {[$load is_hierarchical] || ![$load is_load]} continue
    set name [get_full_name $load]
    if {[string equal -length [string length $instance] $instance $name] == $inside} {
      lappend loads $load
    }
  }
  $pins finish
  return $loads
}

proc worst_slack_at {pins side} {
  set worst inf
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "inf" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "inf"} {
    return inf
  }
  return [format %.2f $worst]
}

# A port whose net loads nothing reads a slack of minus its arrival in
# OpenSTA, so its loads are counted before its slack is believed.
proc loads_nothing {pin} {
  if {![$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
    return 0
  }
  set net [[$pin term] net]
  if {$net eq "NULL" || $net eq ""} {
    return 1
  }
  set pins [$net connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    set load [$pins next]
    if {![$load is_hierarchical] && [$load is_load]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads == 0}]
}

# Constants and the clock have no data check. A pin with an arrival but no
# required time fans out to no endpoint (a bit that the far side leaves
# unused), and one with neither has lost its constraint.
proc boundary_kind {pins} {
  if {![llength $pins] || ([llength $pins] == 1 && [loads_nothing [lindex $pins 0]])} {
    return unloaded
  }
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      return constant
    }
    if {[sta::is_clock $pin]} {
      return clock
    }
  }
  if {[worst_slack_at $pins max] ne "inf" || [worst_slack_at $pins min] ne "inf"} {
    return data
  }
  foreach pin $pins {
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $property]
      if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        return no_endpoint
      }
    }
  }
  return no_arrival
}

proc write_boundary_slack {stream name direction pins} {
  set kind [boundary_kind $pins]
  if {$kind eq "unloaded"} {
    puts $stream [join [list pin $name $direction inf inf $kind]]
  } else {
    puts $stream [join [list pin $name $direction [worst_slack_at $pins max] [worst_slack_at $pins min] $kind]]
  }
}
