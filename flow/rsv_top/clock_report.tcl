# Top clock against its plan: partition pins, port-register skew, clock slew

# Plan figures, from the specification's section Top clock tree
set ::top_clock_plan_partition 10.0
set ::top_clock_plan_skew 25.0
set ::top_clock_plan_slew 60.0
set ::top_clock_plan_landing_lead 20.0

# Insertion delay of each partition, the mean clock arrival at its
# registers that its views record beside the Liberty, in ps for every loaded
# corner
proc top_clock_view_latency {} {
  set latency {}
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      if {![string match *.lib $file]} continue
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} continue
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL" || ![$master isBlock]} continue
      set record [file rootname $file].latency
      if {![file exists $record]} {
        utl::error FLW 942 "clock report: no mean clock arrival for $cell beside $file"
      }
      set channel [open $record]
      set value [string trim [read $channel]]
      close $channel
      if {![string is double -strict $value]} {
        utl::error FLW 946 "clock report: $record holds no number"
      }
      dict set latency $cell $corner $value
    }
  }
  return $latency
}

# Mean of the early and late rising arrival at one corner, in ps
proc top_clock_pin_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> name] && $name eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 943 "clock report: no clock arrival at [sta::get_full_name $pin] at $corner"
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Registers below a gate's output, through clock buffers and inverters
proc top_clock_gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[top_clock_is_register $inst]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc top_clock_is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

# Registers that a port reaches through logic alone, or that reach a port
proc top_clock_port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set visited {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk scan_en} || [$bterm getNet] eq "NULL"} continue
    lappend nets [list [$bterm getNet] [$bterm getIoType]]
  }
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net direction
    if {[dict exists $visited $net,$direction]} continue
    dict set visited $net,$direction 1
    foreach iterm [$net getITerms] {
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[top_clock_is_register $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
        if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [list $next $direction]
        }
      }
    }
  }
  return $found
}

proc top_clock_report {} {
  set block [ord::get_db_block]
  set latency [top_clock_view_latency]
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set failures 0

  # top registers with a clock, and those on port paths
  # Spare flops have their clock tied off and are counted apart.
  set registers {}
  set spares 0
  foreach inst [$block getInsts] {
    if {![top_clock_is_register $inst]} continue
    set tied 0
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} {
      incr spares
      continue
    }
    dict set registers [$inst getName] [sta::find_pin "[$inst getName]/CLK"]
  }
  set landing {}
  foreach inst [$block getInsts] {
    if {[string match *u_landing_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      foreach register [top_clock_gated_registers $inst] {
        dict set landing [$register getName] 1
      }
    }
  }
  set on_ports [top_clock_port_registers]
  foreach name [dict keys $on_ports] {
    if {![dict exists $registers $name]} { dict unset on_ports $name }
  }
  puts [format "top registers %d (and %d spare flops), on port paths %d" \
    [dict size $registers] $spares [dict size $on_ports]]
  if {![dict size $on_ports]} {
    utl::error FLW 944 "clock report: no register on a port path"
  }

  foreach corner $::env(CORNERS) {
    set arrivals {}
    dict for {name pin} $registers {
      dict set arrivals $name [top_clock_pin_arrival $pin $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

    # partitions against the registers' mean
    puts [format "\n%s: top registers' mean arrival %.1f ps" $corner $mean]
    puts [format "%-10s %10s %10s %10s %10s" partition "clk pin" latency sum "to mean"]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} continue
      set pin [sta::find_pin "[$inst getName]/clk"]
      set arrival [top_clock_pin_arrival $pin $corner]
      set own [dict get $latency [$master getName] $corner]
      set off [expr {$arrival + $own - $mean}]
      set verdict [expr {abs($off) <= $::top_clock_plan_partition ? "" : "  over plan"}]
      if {$verdict ne ""} { incr failures }
      puts [format "%-10s %10.1f %10.1f %10.1f %+10.1f%s" [$inst getName] $arrival $own \
        [expr {$arrival + $own}] $off $verdict]
    }

    # port registers against the mean
    set worst 0.0
    set worst_name ""
    set early 1e9
    set late -1e9
    dict for {name unused} $on_ports {
      set off [expr {[dict get $arrivals $name] - $mean}]
      if {[dict exists $landing $name]} {
        set off [expr {$off + $::top_clock_plan_landing_lead}]
      }
      set early [expr {min($early, $off)}]
      set late [expr {max($late, $off)}]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_name $name
      }
    }
    set verdict [expr {abs($worst) <= $::top_clock_plan_skew ? "within" : "over"}]
    if {$verdict eq "over"} { incr failures }
    puts [format "port registers %.1f to %+.1f ps from their planned arrival, worst %+.1f ps at %s, %s the plan's %.1f ps" \
      $early $late $worst $worst_name $verdict $::top_clock_plan_skew]
    puts [format "all registers %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $arrivals]] \
      [tcl::mathfunc::max {*}[dict values $arrivals]]]
  }

  # Slew is the worst over the loaded corners, so the plan's 60 ps is judged in
  # a session that loads the typical corner alone.
  set slew 0.0
  set slew_name ""
  dict for {name pin} $registers {
    set value [get_property $pin slew_max_rise]
    if {$value > $slew} {
      set slew $value
      set slew_name $name
    }
  }
  set verdict [expr {$slew <= $::top_clock_plan_slew ? "within" : "over"}]
  if {$verdict eq "over"} { incr failures }
  puts [format "\nclock slew at register pins up to %.1f ps (%s) at %s, %s %.1f ps" \
    $slew $slew_name $::env(CORNERS) $verdict $::top_clock_plan_slew]
  puts "top clock report: $failures figures over the plan"
  return $failures
}
