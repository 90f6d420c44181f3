# Writes a scratch copy of a database with one target broken
# usage: EDIT=crowd|no_spares|spares_south|slvt|square|channel INPUT=a.odb OUTPUT=b.odb
#        [SHARE=30] openroad -no_init -no_splash -exit tests/targets/edit_database.tcl

set db [odb::dbDatabase_create]
odb::read_db $db $::env(INPUT)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc rect {x0 y0 x1 y1} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  return $box
}

proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      lappend cells $inst
    }
  }
  return $cells
}

switch $::env(EDIT) {
  crowd {
    # unconnected flops worth 6% of the core, stacked at the core origin
    set master [$db findMaster DFFHQNx1_ASAP7_75t_L]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set count [expr {int(ceil(0.06 * [$core dx] * double([$core dy]) / $area))}]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "crowd_$k"]
      $inst setLocation [$core xMin] [$core yMin]
      $inst setPlacementStatus PLACED
    }
    puts "added $count flops"
  }
  no_spares {
    set removed 0
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "removed $removed spare cells"
  }
  spares_south {
    set moved 0
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]]} {
        $inst setLocation [[$inst getBBox] xMin] [$core yMin]
        incr moved
      }
    }
    puts "moved $moved spare cells to the south row"
  }
  slvt {
    # LVT to SLVT, in database order, until SHARE percent of the cells are SLVT
    set share [expr {[info exists ::env(SHARE)] ? $::env(SHARE) : 30}]
    set cells [logic_cells $block]
    set slvt 0
    foreach inst $cells {
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
    foreach inst $cells {
      if {$slvt >= $share / 100.0 * [llength $cells]} {
        break
      }
      set name [[$inst getMaster] getName]
      if {![string match *_L $name] || [$inst isDoNotTouch]} {
        continue
      }
      set twin [$db findMaster [regsub {_L$} $name _SL]]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
      }
    }
    puts "$slvt of [llength $cells] cells SLVT"
  }
  square {
    $block setDieArea [rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
    puts "die made square"
  }
  channel {
    # 12 um more at the north, with u_slc0 moved up into it
    set extra [expr {12 * $dbu}]
    $block setDieArea [rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $extra}]]
    $block setCoreArea [rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $extra}]]
    set inst [$block findInst u_slc0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $extra}]
    $inst setPlacementStatus FIRM
    puts "u_slc0 moved up by 12 um"
  }
  default {
    puts "unknown edit $::env(EDIT)"
    exit 1
  }
}

odb::write_db $db $::env(OUTPUT)
