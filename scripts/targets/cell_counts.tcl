# Cells of one level by origin
# usage: DATABASE=6_final.odb openroad -no_init -no_splash -exit scripts/targets/cell_counts.tcl

source [file join [file dirname [info script]] common.tcl]
require_env cell_counts {DATABASE}

set block [open_block $::env(DATABASE)]
if {$block eq ""} {
  fail "cell_counts: cannot read $::env(DATABASE)"
  finish cell_counts
}
set level [$block getName]

# Name prefixes that the flow's steps give their cells, first match wins
set classes {
  spare     {spare_*}
  hold      {hold*}
  clock     {clkbuf_* delaybuf_* clkload* cts_* clk_spine_* clk_pad_* clk_leaf_pad_* clk_register_pad_* clk_region_*}
  scan      {scan_*}
  port      {input* output*}
  repair    {rebuffer* split* wire* place* max_* load_slew* gate_clone* *_buffer feed_*}
}
set order {flops logic spare hold clock scan port repair physical macros}
foreach class $order {
  set count($class) 0
  set area($class) 0.0
}

set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set class macros
  } elseif {[physical_only $master]} {
    set class physical
  } else {
    set class ""
    foreach {candidate patterns} $classes {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set class $candidate
          break
        }
      }
      if {$class ne ""} break
    }
    if {$class eq ""} {
      if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]] || [string match DLL* [$master getName]]} {
        set class flops
      } else {
        set class logic
      }
    }
  }
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
}

set placed 0
foreach class $order {
  if {$class ni {physical macros}} {
    incr placed $count($class)
  }
}
puts [format "%-10s %8s %10s" class cells "area um2"]
foreach class $order {
  puts [format "%-10s %8d %10.1f" $class $count($class) $area($class)]
}
puts [format "%-10s %8d" "placed" $placed]
verdict [expr {$placed > 0}] "cell_counts $level $placed cells besides macros and physical cells"
finish cell_counts
