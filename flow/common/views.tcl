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
# Boundary tables
# write_timing_model gives each output one clock-to-output arc, from the
# latest clock path, and counts each input's checks from one clock path with
# ideal slews at the pins. The top then read hold out of a slice, and setup
# into one, up to 17.9 ps better than flat timing (route-top-13). Every arc
# and check of the view is therefore written again from this session's own
# timing, as tables over the slews and loads that the top gives the pins:
#   - each output gets two clock-to-output arcs, the latest path and the
#     earliest, so that setup reads the first and hold the second (OpenSTA
#     keeps only one of two arcs alike, so they carry the conditions "clk"
#     and "!clk", which no mode holds constant);
#   - each input's setup check counts from the earliest capture clock path
#     and its hold check from the latest, with the level's derates.
# The top derates the arcs of the view as it derates its own cells, so the
# arcs are taken with no derate of their own (the bank macro keeps the part
# of its 10% that exceeds 5%). Checks are not derated at the top, so they
# keep the level's derates, and no clock uncertainty, which the top adds.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_ports [get_ports $clock_ports]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [get_full_name $clock_ports]} {
    lappend data_inputs $port
  }
}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock $clock $data_inputs

set clock_slews {10 60}
set data_slews {5 30 80 200}
set file [open $view]
set text [read $file]
close $file
if {![regexp {lu_table_template\(template_1\) \{[^\}]*index_1\("([^"]+)"\)} $text -> loads]} {
  utl::error FLW 966 "no load index in $view"
}
set loads [split [string map {" " ""} $loads] ,]

# Input pin capacitance
# The model gives each input pin its net's whole capacitance as one lump.
# Driven from the top, the net's resistance shields part of it: the top's
# last clock stage into a slice took 46.3 ps into the view's 18.3 fF and
# 36.6 ps flat (route-top-16), so the view launched late, which reads
# hold out of the slice too well. Each input therefore gets a capacitance
# range from its net's pi model (flow/common/pi_model.py): early timing
# reads the near capacitance, which no driver sees less of, and late
# timing the whole net, which no driver sees more of. Views of a database
# without SPEF (the placed partitions of CI) keep the lump.
set pin_ranges {}
if {[file exists $parasitics]} {
  set loads_file $::env(RSV_VIEW_DIR)/${design}_$::env(CORNERS).loads
  set stream [open $loads_file w]
  foreach port [all_inputs] {
    set net [[[sta::get_port_pin $port] term] net]
    if {$net eq "NULL" || $net eq ""} continue
    puts $stream "port [string map {\\ {}} [get_full_name $port]]"
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_top_level_port] || ![$pin is_load]} continue
      set library_port [$pin liberty_port]
      if {$library_port eq "NULL" || $library_port eq ""} {
        utl::error FLW 976 "[get_full_name $pin] on the net of [get_full_name $port] has no Liberty port"
      }
      puts $stream "load [string map {\\ {}} [get_full_name [$pin instance]]]:[$pin port_name] [get_property $library_port capacitance]"
    }
    $pins finish
  }
  close $stream
  if {[catch {exec python3 [file dirname [info script]]/pi_model.py $parasitics $loads_file} result]} {
    utl::error FLW 977 "pi models of the input nets failed: $result"
  }
  foreach line [split $result \n] {
    if {[llength $line] != 6 || [lindex $line 0] ne "pi"} {
      utl::error FLW 978 "unparsed pi model line '$line'"
    }
    lassign $line - port near far resistance total
    dict set pin_ranges $port [list $near $total]
  }
  utl::info FLW 979 "[dict size $pin_ranges] input pins get a capacitance range from their pi models"
}

proc ::rsv_view_pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# checks
set checks {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port $data_inputs {
      set pin [sta::get_port_pin $port]
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [::rsv_view_pin_value $pin slack_max_$edge]
        set hold [::rsv_view_pin_value $pin slack_min_$edge]
        dict lappend checks $name,setup,$edge [expr {$setup eq "" ? "" : $period - $setup}]
        dict lappend checks $name,hold,$edge [expr {$hold eq "" ? "" : -$hold}]
      }
    }
  }
}

# clock-to-output arcs
# Paths from the inputs are the model's combinational arcs, kept as it
# wrote them, so only paths that registers launch count here. The inputs'
# delays can't be unset, since they had a reference pin.
set launching_inputs {}
foreach port $data_inputs {
  dict set launching_inputs [get_full_name $port] 1
}
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set bank [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $bank]} {
  set_timing_derate -early [expr {0.90 / 0.95}] -cell_delay $bank
  set_timing_derate -late [expr {1.10 / 1.05}] -cell_delay $bank
}
set arcs {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach load $loads {
    set_load $load [all_outputs]
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port [all_outputs] {
      set pin [sta::get_port_pin $port]
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach side {min max} {
          set times {}
          foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
              set path [$paths next]
              if {![dict exists $launching_inputs [get_full_name [[$path start_path] pin]]]} {
                lappend times [expr {1e12 * [$path arrival]}]
              }
            }
            $paths finish
          }
          if {![llength $times]} {
            dict lappend arcs $name,$side,$edge,delay ""
            dict lappend arcs $name,$side,$edge,slew ""
            continue
          }
          set time [expr {$side eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
          dict lappend arcs $name,$side,$edge,delay $time
          dict lappend arcs $name,$side,$edge,slew [::rsv_view_pin_value $pin slew_${side}_$edge]
        }
      }
    }
  }
}

# combinational arcs
# An input that reaches an output through logic alone (SCH's reset into
# wr_valid) gets its latest and earliest delays in the same way, over the
# input's slew and the load.
set pairs {}
set pin ""
set related ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} continue
  if {[regexp {related_pin : "([^"]+)";} $line -> related]} continue
  if {[string match "*timing_type : combinational;*" $line]} {
    lappend pairs $pin $related
  }
}
set through {}
if {[llength $pairs]} {
  set_input_transition [lindex $clock_slews 0] $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    foreach load $loads {
      set_load $load [all_outputs]
      sta::worst_slack_cmd max
      sta::worst_slack_cmd min
      foreach {output input} $pairs {
        set pin [sta::get_port_pin [get_ports $output]]
        foreach edge {rise fall} {
          foreach side {min max} {
            set times {}
            foreach vertex [$pin vertices] {
              set paths [$vertex path_iterator $edge $side]
              while {[$paths has_next]} {
                set path [$paths next]
                if {[get_full_name [[$path start_path] pin]] eq $input} {
                  lappend times [expr {1e12 * [$path arrival]}]
                }
              }
              $paths finish
            }
            set time ""
            if {[llength $times]} {
              set time [expr {$side eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
            }
            dict lappend through $output,$input,$side,$edge,delay $time
            dict lappend through $output,$input,$side,$edge,slew [expr {$time eq "" ? "" : [::rsv_view_pin_value $pin slew_${side}_$edge]}]
          }
        }
      }
    }
  }
}

# A table over two indexes, or "" when a value is missing
proc ::rsv_view_table {kind template values rows indent} {
  if {"" in $values} {
    return ""
  }
  set columns [expr {[llength $values] / $rows}]
  set lines {}
  for {set row 0} {$row < $rows} {incr row} {
    set line {}
    foreach value [lrange $values [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]] {
      lappend line [format %.5f $value]
    }
    lappend lines "\"[join $line ,]\""
  }
  return "$indent$kind\($template\) \{\n$indent  values([join $lines ", \\\n$indent    "]);\n$indent\}\n"
}

# Each timing group of the model is replaced where this session has its
# figures, and kept as written (and counted) where it has none.
set templates "  lu_table_template(rsv_clock_load) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"[join $clock_slews ,]\");
    index_2(\"[join $loads ,]\");
  \}
  lu_table_template(rsv_data_load) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"[join $data_slews ,]\");
    index_2(\"[join $loads ,]\");
  \}
  lu_table_template(rsv_clock_data) \{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1(\"[join $clock_slews ,]\");
    index_2(\"[join $data_slews ,]\");
  \}
"
set first [string first "  lu_table_template(" $text]
if {$first < 0} {
  utl::error FLW 967 "no table template in $view"
}
set text "[string range $text 0 $first-1]$templates[string range $text $first end]"
set rows [llength $clock_slews]
set rewritten {}
set kept {}
set output ""
set pin ""
set group ""
set depth 0
foreach line [split $text \n] {
  if {$group ne ""} {
    append group $line\n
    incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
    if {$depth > 0} continue
    regexp {timing_type : (\S+);} $group -> type
    regexp {^(\s*)} $group -> indent
    set body ""
    switch $type {
      rising_edge {
        foreach side {max min} {
          set tables ""
          foreach edge {rise fall} {
            foreach {kind figure} [list cell_$edge delay ${edge}_transition slew] {
              append tables [::rsv_view_table $kind rsv_clock_load [dict get $arcs $pin,$side,$edge,$figure] $rows "$indent  "]
            }
          }
          if {[regexp -all {values} $tables] != 4} {
            set body ""
            break
          }
          set condition [expr {$side eq "max" ? "" : "!"}][get_full_name $clock_ports]
          append body "${indent}timing() \{\n$indent  related_pin : \"[get_full_name $clock_ports]\";\n$indent  timing_type : rising_edge;\n$indent  when : \"$condition\";\n$tables$indent\}\n"
        }
      }
      combinational {
        regexp {related_pin : "([^"]+)";} $group -> related
        set sense ""
        if {[regexp {\n(\s*timing_sense : \S+;)} $group -> sense]} {
          append sense \n
        }
        foreach side {max min} {
          set tables ""
          foreach edge {rise fall} {
            foreach {kind figure} [list cell_$edge delay ${edge}_transition slew] {
              append tables [::rsv_view_table $kind rsv_data_load \
                [dict get $through $pin,$related,$side,$edge,$figure] [llength $data_slews] "$indent  "]
            }
          }
          if {[regexp -all {values} $tables] != 4} {
            set body ""
            break
          }
          set condition [expr {$side eq "max" ? "" : "!"}][get_full_name $clock_ports]
          append body "${indent}timing() \{\n$indent  related_pin : \"$related\";\n$sense$indent  timing_type : combinational;\n$indent  when : \"$condition\";\n$tables$indent\}\n"
        }
      }
      setup_rising - hold_rising {
        set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        set tables ""
        foreach edge {rise fall} {
          append tables [::rsv_view_table ${edge}_constraint rsv_clock_data [dict get $checks $pin,$check,$edge] $rows "$indent  "]
        }
        if {[regexp -all {values} $tables] == 2} {
          set body "${indent}timing() \{\n$indent  related_pin : \"[get_full_name $clock_ports]\";\n$indent  timing_type : $type;\n$tables$indent\}\n"
        }
      }
    }
    if {$body eq ""} {
      if {$type in {rising_edge combinational setup_rising hold_rising}} {
        lappend kept $pin/$type
      }
      append output $group
    } else {
      lappend rewritten $pin/$type
      append output $body
    }
    set group ""
    continue
  }
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*timing\(\) \{} $line]} {
    set group $line\n
    set depth 1
    continue
  }
  append output $line\n
}
set text [string range $output 0 end-1]
if {[llength $kept]} {
  utl::warn FLW 968 "[llength $kept] timing groups kept as the model wrote them: [lrange $kept 0 9]"
}
utl::info FLW 958 "[llength $rewritten] timing groups written from the session's boundary timing"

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
# Each input with a pi model gets its capacitance range after the
# capacitance that the model wrote (the whole net), from the near
# capacitance to that.
if {[dict size $pin_ranges]} {
  set output ""
  set pin ""
  set pending ""
  set ranged {}
  set shielded {}
  foreach line [split $text \n] {
    if {$pending ne "" && ![regexp {^\s*(rise_|fall_)?capacitance : } $line]} {
      append output $pending
      set pending ""
    }
    if {[regexp {^\s*(pin|bus)\("(.+)"\) \{} $line -> - pin]} {
    } elseif {[dict exists $pin_ranges $pin] && [regexp {^(\s*)capacitance : ([-0-9.e]+);} $line -> indent lump]} {
      if {$pin in $ranged} {
        utl::error FLW 1060 "pin $pin of $view has two capacitances"
      }
      lassign [dict get $pin_ranges $pin] near total
      set near [expr {min($near, $lump)}]
      set pending [format "%srise_capacitance_range(%.5f, %.5f);\n%sfall_capacitance_range(%.5f, %.5f);\n" \
        $indent $near $lump $indent $near $lump]
      lappend ranged $pin
      lappend shielded [list $pin [expr {$lump - $near}] $lump $near $total]
    }
    append output $line\n
  }
  append output $pending
  set text [string range $output 0 end-1]
  set missing {}
  foreach pin [dict keys $pin_ranges] {
    if {$pin ni $ranged} {
      lappend missing $pin
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $shielded] 0 4] {
    lassign $entry pin - lump near total
    utl::info FLW 1061 [format "%s: capacitance %.2f fF, near %.2f fF (pi model total %.2f fF)" $pin $lump $near $total]
  }
  if {[llength $missing]} {
    utl::error FLW 1062 "[llength $missing] inputs with a pi model have no capacitance in $view: [lrange $missing 0 9]"
  }
}
set file [open $view w]
puts -nonewline $file $text
close $file
utl::info FLW 962 "[expr {[llength $constants] / 2}] tied outputs in the view, $pins pins limited to 320 ps of slew"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RSV_VIEW_DIR)/$design.lef
}
utl::info FLW 960 "$design $corner view from [file tail $database]"
