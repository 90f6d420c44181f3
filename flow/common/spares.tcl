# Spare cells

# About 2% of the instances go into groups of gates and one scan flop, a few
# groups next to the logic that a respin is expected to touch and the rest on
# a grid over the core. Their inputs, and the flop's clock, are tied low
# from a tie cell of their own. Gates are dont_touch so that repair leaves
# them alone. Flops are not, because the tree builder stops on a dont_touch
# flop. A metal-only change later joins a spare flop to the nearest clock
# leaf and scan chain.
set block [ord::get_db_block]
set db [ord::get_db]
set group_cells {
  flop SDFHx1_ASAP7_75t_L
  nand_a NAND2x1_ASAP7_75t_L
  nand_b NAND2x1_ASAP7_75t_L
  nor_a NOR2x1_ASAP7_75t_L
  nor_b NOR2x1_ASAP7_75t_L
  inv_a INVx1_ASAP7_75t_L
  inv_b INVx1_ASAP7_75t_L
  aoi AOI22x1_ASAP7_75t_L
  oai OAI22x1_ASAP7_75t_L
  xor XOR2x2_ASAP7_75t_L
  and AND2x2_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
}

set logic_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr logic_cells
  }
}
set groups [expr {int(ceil($logic_cells * $::env(RSV_SPARE_PERCENT) / 100.0 / [dict size $group_cells]))}]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sites {}

# Groups near the logic that a respin is expected to touch, given as pairs of
# an instance name pattern and a group count, ringed 6 um apart round the
# centroid of the matching cells
set offsets {{0 0} {6 0} {-6 0} {0 6} {0 -6} {6 6} {-6 -6} {6 -6} {-6 6} {12 0} {-12 0} {0 12} {0 -12}}
if {[info exists ::env(RSV_SPARE_NEAR)]} {
  foreach {pattern count} $::env(RSV_SPARE_NEAR) {
    set sum_x 0
    set sum_y 0
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr matched
      }
    }
    if {$matched == 0} {
      utl::error FLW 941 "spares: no cell matches $pattern"
    }
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $offsets [expr {$index % [llength $offsets]}]] dx dy
      set x [expr {min(max($sum_x / $matched + $dx * $dbu, [$core xMin]), [$core xMax] - 5 * $dbu)}]
      set y [expr {min(max($sum_y / $matched + $dy * $dbu, [$core yMin]), [$core yMax] - 2 * $dbu)}]
      lappend sites [list $x $y]
    }
    utl::info FLW 942 "spares: $count groups near $matched cells of $pattern"
  }
}

# the rest on a grid with the core's aspect ratio
set grid_groups [expr {max(0, $groups - [llength $sites])}]
set columns [expr {max(1, round(sqrt($grid_groups * double([$core dx]) / [$core dy])))}]
set rows [expr {max(1, int(ceil(double($grid_groups) / $columns)))}]
for {set group 0} {$group < $grid_groups} {incr group} {
  lappend sites [list [expr {[$core xMin] + int(([$core dx]) * (($group % $columns) + 0.5) / $columns)}] \
    [expr {[$core yMin] + int(([$core dy]) * (($group / $columns) + 0.5) / $rows)}]]
}
set groups [llength $sites]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $sites $group] x y
  # A site that falls on a macro moves to just below it.
  foreach box $macros {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set y [expr {[$box yMin] - 3 * $dbu}]
    }
  }

  set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  dict for {role master_name} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${group}_$role"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Supplies first, since global_connect skips dont_touch cells.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 940 "[expr {$groups * ([dict size $group_cells] + 1)}] spare cells in $groups groups for $logic_cells cells"
