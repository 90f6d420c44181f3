# Map the respin's patch onto the spare cell types alone

yosys -import

read_verilog $::env(RSV_ECO_PATCH)
hierarchy -top eco_patch
synth -top eco_patch -flatten -noabc
design -save generic

# spare types and their count in one group
set per_group [dict create]
foreach line [split [string trim [read [open $::env(RSV_ECO_SPARE_TYPES)]]] "\n"] {
  lassign $line master count
  if {![string match TIE* $master] && ![string match SDF* $master]} {
    dict set per_group $master $count
  }
}

# One Liberty file of the spare types alone, from the kit's libraries.
# ABC then needs no dont_use list, whose merged library it caches under a
# name that leaves the list out.
proc cell_text {text name} {
  if {![regexp -indices "\n\\s*cell\\s*\\(\\s*\"?$name\"?\\s*\\)" $text where]} {
    return ""
  }
  set start [lindex $where 0]
  set open [string first "\{" $text $start]
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [string range $text $start $index]
      }
    }
  }
  error "cell $name has no end in its Liberty file"
}

set header ""
set cells [dict create]
foreach liberty $::env(RSV_ECO_LIBS) {
  set text [exec zcat -f $liberty]
  if {$header eq ""} {
    if {![regexp -indices {\n\s*cell\s*\(} $text first]} {
      error "no cell in $liberty"
    }
    set header [string range $text 0 [lindex $first 0]]
  }
  foreach master [dict keys $per_group] {
    set body [cell_text $text $master]
    if {$body ne ""} {
      dict set cells $master $body
    }
  }
}
foreach master [dict keys $per_group] {
  if {![dict exists $cells $master]} {
    error "spare type $master is in none of $::env(RSV_ECO_LIBS)"
  }
}

proc write_liberty {path header cells subset} {
  set out [open $path w]
  puts $out $header
  foreach master $subset {
    puts $out [dict get $cells $master]
  }
  puts $out "\}"
  close $out
}
set work [file dirname $::env(RSV_ECO_MAPPED)]
write_liberty $work/spare_cells.lib $header $cells [dict keys $per_group]

# ABC knows no stock of cells, so we map with several subsets of the spare
# types and keep the mapping that needs the fewest groups. &nf stops on a
# library this small, so map is used, and every mapping is proved against
# the generic patch before it counts.
set basic {}
foreach master [dict keys $per_group] {
  if {[regexp {^(INV|NAND2|NOR2)x} $master]} {
    lappend basic $master
  }
}
set subsets [list [dict keys $per_group] $basic]
foreach master [dict keys $per_group] {
  if {$master ni $basic} {
    lappend subsets [concat $basic $master]
    lappend subsets [lsearch -all -inline -not -exact [dict keys $per_group] $master]
  }
}

set best {}
set tried 0
set variant 0
foreach subset $subsets {
  set subset_lib $work/spare_subset_[incr variant].lib
  write_liberty $subset_lib $header $cells $subset
  foreach script {"+strash;dc2;dch -f;map -a;topo" "+strash;dc2;dch -f;map;topo"} {
    design -load generic
    abc -liberty $subset_lib -script $script
    opt_clean -purge
    design -save candidate

    # proof against the generic patch, with the cells' Liberty functions
    design -reset
    read_liberty -ignore_miss_func $work/spare_cells.lib
    design -copy-from generic -as gold eco_patch
    design -copy-from candidate -as gate eco_patch
    miter -equiv -flatten gold gate miter
    hierarchy -top miter
    incr tried
    set proof [tee -q -s result.string sat -prove trigger 0 miter]
    if {![string match "*no model found: SUCCESS!*" $proof]} {
      log "subset $subset, $script: not equivalent, dropped"
      continue
    }

    design -load candidate
    set groups 0
    set cell_count 0
    foreach master [dict keys $per_group] {
      set listed [string trim [tee -q -s result.string select -list t:$master]]
      set count [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
      incr cell_count $count
      set groups [expr {max($groups, int(ceil(double($count) / [dict get $per_group $master])))}]
    }
    log "subset $subset, $script: $cell_count cells, $groups groups"
    if {$best eq "" || $groups < [lindex $best 0] || ($groups == [lindex $best 0] && $cell_count < [lindex $best 1])} {
      set best [list $groups $cell_count]
      design -save chosen
    }
  }
}
if {$best eq ""} {
  error "none of $tried mappings of the patch onto the spare types is equivalent to it"
}
design -load chosen
log "chosen mapping: [lindex $best 1] cells from at least [lindex $best 0] groups"
stat
write_verilog -noattr $::env(RSV_ECO_MAPPED)
