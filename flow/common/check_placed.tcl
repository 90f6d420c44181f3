# Placed-design gate

# The flow stops here on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply, so that none of them
# reaches the clock tree.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults 0

# constraints, read again from the project's file
with_output_to_variable sdc_log { read_sdc $::env(RSV_SDC) }
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-\d+\].*(not found|no valid objects)} $line]} {
    puts "check_placed: unmatched constraint: $line"
    incr faults
  }
}
with_output_to_variable setup_log { check_setup -verbose -no_clock -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -generated_clocks }
foreach line [split $setup_log "\n"] {
  if {[string trim $line] eq "" || [regexp {^Warning: There (is|are) \d+ } $line]} {
    continue
  }
  # Spare flops have their clocks tied off until a metal change uses them.
  if {[regexp {^\s+spare_\d+_flop/CLK$} $line]} {
    continue
  }
  puts "check_placed: [string trim $line]"
  incr faults
}

# macros: placed and fixed, inside the core, on the grid, apart
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check_placed: macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_placed: macro $name leaves the core"
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "check_placed: macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check_placed: macros $name and $other_name overlap"
      incr faults
    }
  }
  lappend boxes [list $name $box]
}

# supplies: every supply pin on a net of its kind, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      puts "check_placed: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      incr faults
    }
  }
}

# Cells are not legal yet, so only the straps and the macros' own pins are
# held to the grid here. Every cell is held to it after detailed placement.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "check_placed: $net straps: $message"
    incr faults
  }
  with_output_to_variable grid_log { catch {check_power_grid -net $net} }
  foreach line [split $grid_log "\n"] {
    if {![regexp {PSM-0039\] Unconnected instance (\S+)/} $line -> name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      puts "check_placed: macro $name does not reach the $net grid"
      incr faults
    }
  }
}

if {$faults} {
  utl::error FLW 950 "$faults faults in the placed design"
}
utl::info FLW 951 "placed design: constraints, macros and supplies clean"
