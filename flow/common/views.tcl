# Partition views for the top: one corner's Liberty, and in the slow session the LEF abstract

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(RSV_VIEW_DATABASE)
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC skips the driving cell when RSV_TIMING_VIEW is set, because
# write_timing_model would count its delay into every arc. From the clock tree
# on, the clocks are propagated and the port budgets count from the mean
# arrival, as in the flow.
set ::env(RSV_TIMING_VIEW) 1
set stage [scan [file tail $database] %d]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(RSV_SDC)

set parasitics [file rootname $database].spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# write_timing_model would count a source latency into every arc
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
file mkdir $::env(RSV_VIEW_DIR)
set view $::env(RSV_VIEW_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# Mean clock arrival at the registers
# The model gives only the earliest and the latest register, and their
# middle lay 31 ps under the slice's mean (signoff-slc-3). The top balances
# each partition on this mean, from which the partition's port budgets count.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set times {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        lappend times [[$paths next] arrival]
      }
      $paths finish
    }
  }
  if {![llength $times]} continue
  set sum [expr {$sum + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  incr count
}
if {!$count} {
  utl::error FLW 963 "no clocked register in $design"
}
set file [open $::env(RSV_VIEW_DIR)/${design}_$corner.latency w]
puts $file [format "%.2f" [expr {1e12 * $sum / $count}]]
close $file
utl::info FLW 964 [format "%s %s: mean clock arrival %.1f ps at %d registers" $design $corner [expr {1e12 * $sum / $count}] $count]

# Outputs tied inside the partition get no arc in the model, so the top would
# see them as unconstrained endpoints. They are given the tie's constant as
# their function, as a tie cell has in its own Liberty.
set block [ord::get_db_block]
set constants {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    continue
  }
  switch -glob [[[$driver getInst] getMaster] getName] {
    TIEHI* { lappend constants [$bterm getName] 1 }
    TIELO* { lappend constants [$bterm getName] 0 }
  }
}
set file [open $view]
set text [read $file]
close $file
foreach {port value} $constants {
  set pin "pin(\"$port\") \{\n      direction : output;\n"
  if {[string first $pin $text] < 0} {
    utl::error FLW 961 "$port is not an output pin of $view"
  }
  set text [string map [list $pin "$pin      function : \"$value\";\n"] $text]
}
# Each pin gets the kit's slew limit, 320 ps, the max_transition of the
# cells' pins, which write_timing_model leaves out. Without it neither the
# top's repair nor sign-off saw the slew at the far ends of the landed bits,
# up to 1.6 ns at the slices' return pins on 2,346 pins of route-top-7, where
# each bit runs from the strip to all four slices, nor up to 480 ps at SCH's
# outputs under the top's loads.
set pins [regsub -all {direction : (input|output);\n} $text "&      max_transition : 320;\n" text]
if {!$pins} {
  utl::error FLW 965 "no pin in $view"
}
set file [open $view w]
puts -nonewline $file $text
close $file
utl::info FLW 962 "[expr {[llength $constants] / 2}] tied outputs in the view, $pins pins limited to 320 ps of slew"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RSV_VIEW_DIR)/$design.lef
}
utl::info FLW 960 "$design $corner view from [file tail $database]"
