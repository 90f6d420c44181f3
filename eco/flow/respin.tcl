# Metal-only respin of a routed partition onto its spare cells
#
# The mapped patch names its inputs and outputs after registers of the base
# database (see the anchors file). Each patch cell takes a free spare of its
# type near the registers that it connects to, and is rewired. No instance
# is added or moved, and the base's wires stay where no connection changed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RSV_ECO_BASE_ODB)
read_sdc $::env(RSV_ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  utl::error FLW 990 $message
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# registers by the name that the flow's synthesis gave them, without the
# escapes that the database keeps in front of brackets
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set name [string map {"\\" ""} [$inst getName]]
    dict set registers [lindex [split $name "\$"] 0] $inst
  }
}

proc find_register {names} {
  foreach name $names {
    if {[dict exists $::registers $name]} {
      return [dict get $::registers $name]
    }
  }
  fail "no register of the base database is named [lindex $names 0] (or $names)"
}

# anchors
set inputs [dict create]
set outputs [dict create]
set flops [dict create]
set anchors_file [open $::env(RSV_ECO_ANCHORS)]
foreach line [split [string trim [read $anchors_file]] "\n"] {
  switch [lindex $line 0] {
    input {dict set inputs [lindex $line 1] [list [lindex $line 2] [lrange $line 3 end]]}
    output {dict set outputs [lindex $line 1] [list [lindex $line 2] [lrange $line 3 end]]}
    flop {dict set flops [lindex $line 1] [lrange $line 3 end]}
    default {fail "unparsed line in $::env(RSV_ECO_ANCHORS): $line"}
  }
}
close $anchors_file

# mapped patch
set patch_file [open $::env(RSV_ECO_MAPPED)]
set text [read $patch_file]
close $patch_file
set cells {}
set aliases [dict create]
foreach {statement} [regexp -all -inline {[^;]*;} $text] {
  set statement [string trim [string trimright $statement ";"]]
  if {[regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master name pins] && [string match *_ASAP7_* $master]} {
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^)\s]*)\s*\)} $pins] {
      lappend connections $pin $net
    }
    lappend cells [list $master $name $connections]
  } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    dict set aliases $left $right
  } elseif {[regexp {^(module|input|output|wire|endmodule)\y} $statement]} {
    continue
  } elseif {$statement ne "" && ![string match "/\\**" $statement]} {
    fail "unparsed statement in $::env(RSV_ECO_MAPPED): $statement"
  }
}
utl::info FLW 991 "patch of [llength $cells] cells and [dict size $flops] new registers"

# Patch nets that are outputs stand for a register's D pin. One that the
# mapping left equal to an input needs no change.
proc resolve {net} {
  while {[dict exists $::aliases $net]} {
    set net [dict get $::aliases $net]
  }
  return $net
}

proc constant {net} {
  if {[regexp {^1'[bh]([01])$} $net -> value]} {
    return $value
  }
  return ""
}

# free spares: outputs unconnected, gates by master, flops by role, since
# repair may have resized a spare flop
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(\w+)$} [$inst getName] -> group role] || $role eq "tie"} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free [expr {$role eq "flop" ? "flop" : [[$inst getMaster] getName]}] $inst
  }
}

# Patch placement. Registers that the patch reads or writes are fixed
# points on their patch nets. New registers and patch cells move to the mean
# of their nets' other pins until they settle, and each then takes the free
# spare nearest to that point.
set net_points [dict create]
set net_nodes [dict create]
set node_nets [dict create]
dict for {port anchor} [dict merge $inputs $outputs] {
  lassign $anchor kind names
  if {$kind in {qn d}} {
    dict lappend net_points [resolve $port] [centre [find_register $names]]
  }
}

proc join_node {node net} {
  set net [resolve $net]
  if {[constant $net] ne ""} {
    return
  }
  dict lappend ::node_nets $node $net
  dict lappend ::net_nodes $net $node
}

set index 0
foreach cell $cells {
  foreach {pin net} [lindex $cell 2] {
    join_node cell:$index $net
  }
  incr index
}
dict for {port anchor} $outputs {
  lassign $anchor kind names
  if {$kind eq "new_d"} {
    join_node flop:[lindex $names 0] $port
  }
}
dict for {port anchor} $inputs {
  lassign $anchor kind names
  if {$kind eq "new_qn"} {
    join_node flop:[lindex $names 0] $port
  }
}

set all_points {}
dict for {net points} $net_points {
  lappend all_points {*}$points
}
if {[llength $all_points] == 0} {
  fail "the patch reaches no register of the base database"
}
set start [mean $all_points]
set position [dict create]
dict for {node nets} $node_nets {
  dict set position $node $start
}

proc relax {movable} {
  for {set round 0} {$round < 100} {incr round} {
    foreach node $movable {
      set targets {}
      foreach net [dict get $::node_nets $node] {
        set points {}
        if {[dict exists $::net_points $net]} {
          lappend points {*}[dict get $::net_points $net]
        }
        foreach other [dict get $::net_nodes $net] {
          if {$other ne $node} {
            lappend points [dict get $::position $other]
          }
        }
        if {[llength $points] > 0} {
          lappend targets [mean $points]
        }
      }
      if {[llength $targets] > 0} {
        dict set ::position $node [mean $targets]
      }
    }
  }
}

proc take_spare {kind point} {
  if {![dict exists $::free $kind] || [llength [dict get $::free $kind]] == 0} {
    fail "no free spare $kind is left"
  }
  set best ""
  foreach inst [dict get $::free $kind] {
    set gap [distance [centre $inst] $point]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $inst $gap]
    }
  }
  set inst [lindex $best 0]
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
  $inst setDoNotTouch 0
  return $best
}

# nets of the patch in the database
set db_nets [dict create]
set touched {}
proc patch_net {net} {
  set net [resolve $net]
  if {[dict exists $::db_nets $net]} {
    return [dict get $::db_nets $net]
  }
  if {[dict exists $::inputs $net]} {
    lassign [dict get $::inputs $net] kind names
    switch $kind {
      qn {
        set register [find_register $names]
        set db_net [pin_net $register QN]
        if {$db_net eq "NULL"} {
          set db_net [odb::dbNet_create $::block "eco_[string map {. _ [ _ ] _} [lindex $names 0]]_qn"]
          [$register findITerm QN] connect $db_net
        }
      }
      d {set db_net [pin_net [find_register $names] D]}
      port {
        set db_net [$::block findNet $names]
        if {$db_net eq "NULL"} {
          set db_net [$::block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $names]]
        }
      }
      new_qn {set db_net [odb::dbNet_create $::block "eco_[string map {. _ [ _ ] _} [lindex $names 0]]_qn"]}
    }
    if {$db_net eq "NULL"} {
      fail "patch input $net ($kind $names) has no net in the base database"
    }
  } elseif {[constant $net] ne ""} {
    fail "patch net $net is a constant where the respin needs a driven net"
  } else {
    set db_net [odb::dbNet_create $::block "eco_$net"]
  }
  dict set ::db_nets $net $db_net
  lappend ::touched $db_net
  return $db_net
}

proc release {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::touched $net
    $iterm disconnect
  }
}

# new registers first, placed by their D logic and their loads
set report {}
set new_flops [dict create]
relax [dict keys $node_nets]
dict for {port anchor} $outputs {
  lassign $anchor kind names
  if {$kind ne "new_d"} {
    continue
  }
  set names [lindex $names 0]
  set qn_port ""
  dict for {input in_anchor} $inputs {
    if {[lindex $in_anchor 0] eq "new_qn" && [lindex $in_anchor 1 0] eq $names} {
      set qn_port $input
    }
  }
  lassign [take_spare flop [dict get $position flop:$names]] spare gap
  dict set new_flops $names $spare
  dict set position flop:$names [centre $spare]
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      release $iterm
    }
  }
  [$spare findITerm D] connect [patch_net $port]
  if {$qn_port ne ""} {
    [$spare findITerm QN] connect [patch_net $qn_port]
  } else {
    [$spare findITerm QN] connect [odb::dbNet_create $block "eco_[$spare getName]_qn"]
  }
  lappend report [format "%-28s %-22s %6.1f um" $names [$spare getName] [expr {$gap / double($dbu)}]]
}

# Patch cells that read an old D net or drive a new one come first, since
# they lengthen the paths into the changed registers. The rest go in order
# of type scarcity, so that the rare types take the groups nearest to their
# registers. Each cell settles again once the cells before it have taken
# their spares.
set d_nets {}
dict for {port anchor} [dict merge $inputs $outputs] {
  if {[lindex $anchor 0] eq "d"} {
    lappend d_nets [resolve $port]
  }
}
set demand [dict create]
foreach cell $cells {
  dict incr demand [lindex $cell 0]
}
set order {}
set index 0
foreach cell $cells {
  lassign $cell master name connections
  set on_d_path 0
  foreach {pin net} $connections {
    if {[resolve $net] in $d_nets} {
      set on_d_path 1
    }
  }
  set stock [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]
  lappend order [list $index $on_d_path [expr {double([dict get $demand $master]) / max(1, $stock)}]]
  incr index
}
set order [lsort -real -decreasing -index 2 $order]
set order [lsort -integer -decreasing -index 1 $order]
set movable {}
foreach entry $order {
  if {[dict exists $node_nets cell:[lindex $entry 0]]} {
    lappend movable cell:[lindex $entry 0]
  }
}

foreach entry $order {
  set index [lindex $entry 0]
  lassign [lindex $cells $index] master name connections
  if {![dict exists $position cell:$index]} {
    fail "patch cell $name connects to no patch net"
  }
  relax $movable
  lassign [take_spare $master [dict get $position cell:$index]] spare gap
  dict set position cell:$index [centre $spare]
  set movable [lsearch -all -inline -not -exact $movable cell:$index]
  foreach {pin net} $connections {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    # A pin at constant 0 stays on the group's tie net.
    set value [constant [resolve $net]]
    if {$value eq "0"} {
      continue
    } elseif {$value eq "1"} {
      fail "patch cell $name needs a constant 1, and the spare groups have no tie-high cell"
    }
    release $iterm
    $iterm connect [patch_net $net]
  }
  $spare setDoNotTouch 1
  lappend report [format "%-28s %-22s %6.1f um" "$master $name" [$spare getName] [expr {$gap / double($dbu)}]]
}

# changed registers take their new D
dict for {port anchor} $outputs {
  lassign $anchor kind names
  if {$kind ne "d"} {
    continue
  }
  set register [find_register $names]
  set net [resolve $port]
  if {[dict exists $inputs $net] && [dict get $inputs $net] eq [list d $names]} {
    continue
  }
  set iterm [$register findITerm D]
  release $iterm
  $iterm connect [patch_net $port]
}

# Clock and scan of the new registers. Each takes the nearest clock leaf
# that hangs from the same source as the register it copies, and enters the
# scan chain in front of the nearest flop on that leaf, so that shift hold
# stays within one leaf.
proc clock_source {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  fail "clock of [$net getName] has no source within 64 stages"
}

set leaf_sources [dict create]
dict for {names spare} $new_flops {
  set like [find_register [dict get $flops $names]]
  set source [clock_source [pin_net $like CLK]]
  set best ""
  foreach flop [dict values $registers] {
    if {[string match spare_* [$flop getName]] || [$flop findITerm CLK] eq "NULL"} {
      continue
    }
    set leaf [pin_net $flop CLK]
    if {$leaf eq "NULL"} {
      continue
    }
    if {![dict exists $leaf_sources [$leaf getName]]} {
      dict set leaf_sources [$leaf getName] [clock_source $leaf]
    }
    if {[dict get $leaf_sources [$leaf getName]] ne $source} {
      continue
    }
    set si [pin_net $flop SI]
    if {$si eq "NULL" || [string match spare_* [$si getName]]} {
      continue
    }
    set gap [distance [centre $flop] [centre $spare]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $flop $gap]
    }
  }
  if {$best eq ""} {
    fail "no scan flop on a leaf of $source for $names"
  }
  set next [lindex $best 0]
  [$spare findITerm CLK] connect [pin_net $next CLK]
  [$spare findITerm SE] connect [pin_net $next SE]
  set chain [pin_net $next SI]
  set next_si [$next findITerm SI]
  release $next_si
  [$spare findITerm SI] connect $chain
  $next_si connect [pin_net $spare QN]
  lappend touched [pin_net $next CLK] [pin_net $next SE] [pin_net $spare QN]
  lappend report [format "%-28s clock %s, scan ahead of %s, %.1f um" $names \
    [[pin_net $next CLK] getName] [$next getName] [expr {[lindex $best 1] / double($dbu)}]]
}

utl::info FLW 992 "spares taken:\n[join $report "\n"]"
set report_file [open $::env(REPORTS_DIR)/respin_spares.txt w]
puts $report_file [join $report "\n"]
close $report_file

# Nets whose pins changed lose their wires and are routed again in the next
# stage, with every other net held as it is. The tie nets of the spares taken
# are among them, and so are any named in RSV_ECO_RIP_NETS.
if {[info exists ::env(RSV_ECO_RIP_NETS)]} {
  foreach name $::env(RSV_ECO_RIP_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "no net $name to rip"
    }
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
set names {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
set touched_file [open $::env(RSV_ECO_TOUCHED) w]
puts $touched_file [join $names "\n"]
close $touched_file
utl::info FLW 993 "[llength $touched] nets to route again"

orfs_write_db $::env(RSV_ECO_EDITED_ODB)
