# Clock insertion delay and skew of one level at one corner
# usage: DATABASE=6_final.odb SDC=6_final.sdc [SPEF=6_final.spef] CORNER=slow|fast
#        [VIEW_DIR=build/flow/views] openroad -no_init -no_splash -exit scripts/targets/clock_tree.tcl

source [file join [file dirname [info script]] common.tcl]
require_env clock_tree {DATABASE SDC CORNER}

# The requirements set no figure for insertion delay or skew, so this is a
# report. A line fails only when its figure cannot be measured.
set corner $::env(CORNER)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library_dir $flow_home/platforms/asap7/lib/NLDM
if {![dict exists {slow SS fast FF} $corner]} {
  fail "clock_tree: CORNER is $corner, not slow or fast"
  finish clock_tree
}
set process [dict get {slow SS fast FF} $corner]

# Masters come from a first read, so that the partitions' views can be found
# before the database is linked.
set probe [open_block $::env(DATABASE)]
if {$probe eq ""} {
  fail "clock_tree: cannot read $::env(DATABASE)"
  finish clock_tree
}
set level [$probe getName]
set tag "clock $level $corner"

# Liberty at the corner. The SRAM has a typical view only, so both corners
# read that one, and the partitions in the top read their own views.
suppress_message STA 1212
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries $library_dir/asap7sc7p5t_[format $group $vt $process]
  }
}
set blocks {}
foreach inst [$probe getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set blocks [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $blocks] {
  if {[file exists $library_dir/$master.lib]} {
    lappend libraries $library_dir/$master.lib
  } elseif {[info exists ::env(VIEW_DIR)]} {
    lappend libraries $::env(VIEW_DIR)/${master}_$corner.lib
  } else {
    fail "$tag: $master needs a timing view, and VIEW_DIR is not set"
  }
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "$tag: $library is missing"
  } elseif {[catch {read_liberty $library} message]} {
    fail "$tag: $library does not read: $message"
  }
}
if {$::failures} {
  finish clock_tree
}

read_db $::env(DATABASE)
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "$tag: $::env(SDC) does not read: $message"
  finish clock_tree
}
if {![llength [all_clocks]]} {
  fail "$tag: $::env(SDC) defines no clock"
  finish clock_tree
}
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)] || [catch {read_spef $::env(SPEF)} message]} {
    fail "$tag parasitics: $::env(SPEF) is missing or does not read"
    finish clock_tree
  }
  verdict 1 "$tag parasitics from [file tail $::env(SPEF)]"
} else {
  source $flow_home/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  verdict 1 "$tag parasitics estimated from placement (no SPEF)"
}

# Tree: buffers and inverters between each clock port and the registers. A
# database before clock-tree synthesis has none, and its arrivals are ideal.
set block [ord::get_db_block]
set tree_cells {}
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend frontier [$bterm getNet]
    }
  }
}
set seen {}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
      dict set tree_cells [$inst getName] 1
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}

# Clock arrival at every register clock pin, late edge with the SDC's derates.
# Spare flops have their clocks tied off.
set arrivals {}
set unclocked {}
set spares 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    if {[string match spare_* [get_full_name $pin]]} {
      incr spares
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  lappend arrivals $arrival
}
set tree_size [dict size $tree_cells]
verdict [expr {$tree_size > 0 && [llength $arrivals] > 0}] \
  "$tag tree [expr {$tree_size ? $tree_size : {no}}] buffers and inverters, [llength $arrivals] register clock pins, $spares spare flops unclocked"
if {[llength $unclocked]} {
  fail "$tag [llength $unclocked] register clock pins without a clock arrival, such as [lindex $unclocked 0]"
}
if {!$tree_size || ![llength $arrivals]} {
  finish clock_tree
}

# Insertion delay and skew over the register clock pins, in ps as the ASAP7
# Liberty gives them. OpenSTA's pairwise skew is not used, because it counts
# the clock-gate enable checks, whose pins sit near the root, as captures.
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
verdict 1 [format "%s insertion delay min %.1f mean %.1f max %.1f ps" $tag $earliest $mean $latest]
verdict 1 [format "%s skew %.1f ps" $tag [expr {$latest - $earliest}]]

finish clock_tree
