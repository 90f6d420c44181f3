# Scan chains reordered by clock leaf

# Chains stitched by location before the tree step between flops on unrelated
# clock branches, and with 5% OCV on the branches below their common point
# nearly every such step needed hold delay (5,631 scan inputs in route-slc-3).
# After the tree we walk it depth first, so that consecutive flops share a
# leaf and a chain changes leaf only a few hundred times. Each chain still
# starts and ends at the flops nearest its scan_in and scan_out buffers, so
# the ports' functional paths stay short.
set block [ord::get_db_block]
set chains $::env(RSV_SCAN_CHAINS)
set first_chain 0
if {[info exists ::env(RSV_SCAN_FIRST_CHAIN)]} {
  set first_chain $::env(RSV_SCAN_FIRST_CHAIN)
}

proc rsv_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rsv_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clock input of a tree cell (buffer, inverter or clock gate)
proc rsv_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc rsv_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Flops nearest-neighbour from a start point; returns the order and its end
proc rsv_walk {points start} {
  set order {}
  set here $start
  while {[llength $points] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $points {
      set distance [rsv_distance [lrange $point 0 1] $here]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set point [lindex $points $best]
    lappend order [lindex $point 2]
    set here [lrange $point 0 1]
    set points [lreplace $points $best $best]
  }
  return [list $order $here]
}

# scan flops and their clock leaves
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 980 "scan reorder: no scan flops"
}

# Tree nodes: each driver's children and each leaf's flops. The flow sources
# this file inside a procedure, so the arrays that the procedures below read
# are global.
global children leaf_flops centroid
array unset children
array unset leaf_flops
array unset centroid
array set seen {}
set roots {}
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  set node [rsv_net_driver $net]
  if {$node eq "NULL"} {
    set node "port:[$net getName]"
  }
  lappend leaf_flops($node) $flop
  set child $node
  while {![info exists seen($child)]} {
    set seen($child) 1
    set parent NULL
    if {![string match port:* $child]} {
      set input [rsv_clock_input $child]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set parent [rsv_net_driver [$input getNet]]
        if {$parent eq "NULL"} {
          set parent "port:[[$input getNet] getName]"
        }
      }
    }
    if {$parent eq "NULL"} {
      lappend roots $child
      break
    }
    lappend children($parent) $child
    set child $parent
  }
}

# centroid of the flops below each node
proc rsv_centroid {node} {
  global children leaf_flops centroid
  if {[info exists centroid($node)]} {
    return $centroid($node)
  }
  set sum_x 0
  set sum_y 0
  set count 0
  if {[info exists leaf_flops($node)]} {
    foreach flop $leaf_flops($node) {
      lassign [rsv_center $flop] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {[info exists children($node)]} {
    foreach child $children($node) {
      lassign [rsv_centroid $child] x y n
      incr sum_x [expr {$x * $n}]
      incr sum_y [expr {$y * $n}]
      incr count $n
    }
  }
  set centroid($node) [list [expr {$count ? $sum_x / $count : 0}] [expr {$count ? $sum_y / $count : 0}] $count]
  return $centroid($node)
}

# depth-first order, each node's own flops first, then its children nearest first
proc rsv_tree_order {node here} {
  global children leaf_flops
  set order {}
  if {[info exists leaf_flops($node)]} {
    set points {}
    foreach flop $leaf_flops($node) {
      lappend points [concat [rsv_center $flop] $flop]
    }
    lassign [rsv_walk $points $here] order here
  }
  if {[info exists children($node)]} {
    set points {}
    foreach child $children($node) {
      lappend points [concat [lrange [rsv_centroid $child] 0 1] [list $child]]
    }
    lassign [rsv_walk $points $here] child_order
    foreach child $child_order {
      lassign [rsv_tree_order $child $here] child_flops here
      set order [concat $order $child_flops]
    }
  }
  return [list $order $here]
}

# chain ends at the flops nearest the port buffers
set heads {}
set tails {}
array set taken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_chain + $chain}]
  set in_buffer [$block findInst "scan_in_${port}_buffer"]
  set out_buffer [$block findInst "scan_out${port}_buffer"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 981 "scan reorder: no port buffers for chain $port"
  }
  foreach end {head tail} buffer [list $in_buffer $out_buffer] {
    set target [rsv_center $buffer]
    set best NULL
    set best_distance -1
    foreach flop $flops {
      if {[info exists taken($flop)]} continue
      set distance [rsv_distance [rsv_center $flop] $target]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    set taken($best) 1
    lappend ${end}s $best
  }
}

# whole order, cut into chains of equal length
set here [rsv_center [$block findInst "scan_in_${first_chain}_buffer"]]
set order {}
foreach root $roots {
  lassign [rsv_tree_order $root $here] root_order here
  set order [concat $order $root_order]
}
set body {}
foreach flop $order {
  if {![info exists taken($flop)]} {
    lappend body $flop
  }
}
if {[llength $body] + 2 * $chains != [llength $flops]} {
  utl::error FLW 982 "scan reorder: [llength $body] ordered flops for [llength $flops]"
}

# restitch, dropping buffers that repair had put on the old scan nets
set count [llength $body]
set leaf_changes 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_chain + $chain}]
  set segment [lrange $body [expr {$count * $chain / $chains}] [expr {$count * ($chain + 1) / $chains - 1}]]
  set members [concat [list [lindex $heads $chain]] $segment [list [lindex $tails $chain]]]
  set source [[[$block findInst "scan_in_${port}_buffer"] findITerm Y] getNet]
  set previous_leaf ""
  set index 0
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $source
    set output [$flop findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain${port}_reorder_$index"]
      $output connect $source
    }
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
    incr index
  }
  set out_input [[$block findInst "scan_out${port}_buffer"] findITerm A]
  $out_input disconnect
  $out_input connect $source
  utl::info FLW 983 "chain $port: [llength $members] flops"
}

set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} continue
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
      incr dropped
    }
  }
}
utl::info FLW 984 "scan reorder: [llength $flops] flops in $chains chains, $leaf_changes leaf changes, $dropped stale buffers removed"
