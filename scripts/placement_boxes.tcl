# Placed instances as boxes in um (kind x0 y0 x1 y1), the die first, for the layout picture
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(BOXES) w]

proc um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
}

puts $file "die [um [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match SDF* [$master getName]]} {
    set kind flop
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  puts $file "$kind [um [$inst getBBox]]"
}
close $file
