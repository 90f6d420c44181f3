# Outline and channels of the top level
# usage: DATABASE=6_final.odb openroad -no_init -no_splash -exit scripts/targets/outline.tcl

source [file join [file dirname [info script]] common.tcl]
require_env outline {DATABASE}

# The same band as top_check_floorplan.tcl, so that the placed and the final
# check agree.
set aspect_range {1.35 1.65}
set channel_limit 12.0
# The west strip holds the top's L2 logic and return trunk, and has its own
# minimum width, so it is a placement area and not a channel.
set logic_sides {west}
# A gap to the core edge is a lane when its free area is at least this many
# times as long as it is wide. Shorter ones are the open areas above and
# below u_sch.
set lane_ratio 2.0

set block [open_block $::env(DATABASE)]
if {$block eq ""} {
  fail "outline: cannot read $::env(DATABASE)"
  finish outline
}
set die [$block getDieArea]
set core [$block getCoreArea]

# aspect
if {[$die dx] <= 0 || [$die dy] <= 0} {
  fail "outline: the database has no die area"
  finish outline
}
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "outline %.3f by %.3f um, %.3f times as tall as wide, band %s" \
     [microns $block [$die dx]] [microns $block [$die dy]] $aspect [join $aspect_range { to }]]

# partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set partitions [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $partitions] < 2} {
  fail "channels: [dict size $partitions] partitions in the top, so there is no channel to measure"
  finish outline
}

proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}

# Channels between partitions. Two partitions are neighbours when their facing
# edges overlap and no third partition lies in the gap over that overlap.
proc blocked {partitions skip axis gap_low gap_high span_low span_high} {
  dict for {name box} $partitions {
    if {$name in $skip} {
      continue
    }
    lassign $box x0 y0 x1 y1
    if {$axis eq "x"} {
      set across [overlap $x0 $x1 $gap_low $gap_high]
      set along [overlap $y0 $y1 $span_low $span_high]
    } else {
      set across [overlap $y0 $y1 $gap_low $gap_high]
      set along [overlap $x0 $x1 $span_low $span_high]
    }
    if {$across > 0 && $along > 0} {
      return 1
    }
  }
  return 0
}

set names [lsort -dictionary [dict keys $partitions]]
set channels 0
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} {
      continue
    }
    lassign [dict get $partitions $first] ax0 ay0 ax1 ay1
    lassign [dict get $partitions $second] bx0 by0 bx1 by1
    set along_x [overlap $ay0 $ay1 $by0 $by1]
    set along_y [overlap $ax0 $ax1 $bx0 $bx1]
    if {$along_x > 0 && $along_y > 0} {
      fail "channel $first / $second: the partitions overlap"
      incr channels
      continue
    }
    if {$along_x > 0} {
      set low [expr {min($ax1, $bx1)}]
      set high [expr {max($ax0, $bx0)}]
      set axis x
      set span [list [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]
    } elseif {$along_y > 0} {
      set low [expr {min($ay1, $by1)}]
      set high [expr {max($ay0, $by0)}]
      set axis y
      set span [list [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]
    } else {
      continue
    }
    if {[blocked $partitions [list $first $second] $axis $low $high {*}$span]} {
      continue
    }
    incr channels
    set width [microns $block [expr {$high - $low}]]
    verdict [expr {$width <= $channel_limit}] \
      [format "channel %s / %s %.3f um wide, %.1f um long, limit %.0f um" $first $second $width \
         [microns $block [expr {[lindex $span 1] - [lindex $span 0]}]] $channel_limit]
  }
}
if {!$channels} {
  fail "channels: no two partitions face each other"
}

# Lanes between a partition and a core edge. The free area in front of the
# edge is stretched along it until a partition or the core stops it.
set sides {
  west  {x -1}
  east  {x 1}
  south {y -1}
  north {y 1}
}
dict for {name box} $partitions {
  lassign $box x0 y0 x1 y1
  dict for {side rule} $sides {
    lassign $rule axis direction
    if {$axis eq "x"} {
      set low [expr {$direction < 0 ? [$core xMin] : $x1}]
      set high [expr {$direction < 0 ? $x0 : [$core xMax]}]
      set span_low $y0
      set span_high $y1
      set stretch_min [$core yMin]
      set stretch_max [$core yMax]
    } else {
      set low [expr {$direction < 0 ? [$core yMin] : $y1}]
      set high [expr {$direction < 0 ? $y0 : [$core yMax]}]
      set span_low $x0
      set span_high $x1
      set stretch_min [$core xMin]
      set stretch_max [$core xMax]
    }
    if {[blocked $partitions [list $name] $axis $low $high $span_low $span_high]} {
      continue
    }
    dict for {other other_box} $partitions {
      if {$other eq $name} {
        continue
      }
      lassign $other_box ox0 oy0 ox1 oy1
      if {$axis eq "x"} {
        set across [overlap $ox0 $ox1 $low $high]
        set other_low $oy0
        set other_high $oy1
      } else {
        set across [overlap $oy0 $oy1 $low $high]
        set other_low $ox0
        set other_high $ox1
      }
      if {$across <= 0} {
        continue
      }
      if {$other_high <= $span_low} {
        set stretch_min [expr {max($stretch_min, $other_high)}]
      }
      if {$other_low >= $span_high} {
        set stretch_max [expr {min($stretch_max, $other_low)}]
      }
    }
    set width [microns $block [expr {$high - $low}]]
    set length [microns $block [expr {$stretch_max - $stretch_min}]]
    if {$side in $logic_sides || $length < $lane_ratio * $width} {
      continue
    }
    verdict [expr {$width <= $channel_limit}] \
      [format "lane %s %s %.3f um wide, %.1f um long, limit %.0f um" $name $side $width $length $channel_limit]
  }
}

finish outline
