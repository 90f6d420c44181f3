# Writes a scratch copy of a placed partition with one floorplan or scan target broken
# usage: EDIT=pin_side|chain_fork INPUT=a.odb OUTPUT=b.odb openroad -no_init -no_splash -exit edit_database.tcl

set db [odb::dbDatabase_create]
odb::read_db $db $::env(INPUT)
set block [[$db getChip] getBlock]
set die [$block getDieArea]

switch $::env(EDIT) {
  pin_side {
    # wr_valid moved from the east edge to the west edge, same layer and height
    set bterm [$block findBTerm wr_valid]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [$die xMin] $y0 [expr {[$die xMin] + $width}] $y1
    $bpin setPlacementStatus PLACED
    puts "moved wr_valid to the west edge"
  }
  chain_fork {
    # the SI of chain 1's first flop joined to chain 0's input net
    set first {}
    foreach iterm [[[$block findBTerm "scan_in\[1\]"] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set first $iterm
        break
      }
    }
    if {$first eq ""} {
      puts "FAIL scan_in\[1\] drives no input"
      exit 1
    }
    $first disconnect
    $first connect [[$block findBTerm "scan_in\[0\]"] getNet]
    puts "moved [[$first getInst] getName]/[[$first getMTerm] getName] onto scan_in\[0\]"
  }
  default {
    puts "FAIL unknown EDIT $::env(EDIT)"
    exit 1
  }
}
odb::write_db $db $::env(OUTPUT)
