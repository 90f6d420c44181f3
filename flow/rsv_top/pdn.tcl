# Supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array on M9: VDD bumps at (12.5 + 50i, 12.5 + 50j) um and VSS bumps at
# (37.5 + 50i, 37.5 + 50j) um. The M9 straps are laid so that a strap of the
# right net runs through the centre of every bump.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set bump_first 12.5

# Partitions
set partitions {}
set partition_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend partitions $inst
    if { [lsearch $partition_masters $master] < 0 } {
      lappend partition_masters $master
    }
  }
}

# The top's grid stops 0.3 um short of the row halo around each partition.
# At the full halo the M5 straps ended on the outermost rail of a channel,
# pdngen dropped that rail's via stack, and the row beside each partition
# took its supply along 160 um of M1 and M2 from the strip.
set grid_halo_x [expr {$::env(MACRO_ROWS_HALO_X) - 0.3}]
set grid_halo_y [expr {$::env(MACRO_ROWS_HALO_Y) - 0.3}]

# One grid over the die. Its M9 straps are the supply pins, where the bumps
# land. Offsets count from the core's lower-left corner to a strap's centre.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails, M5 and M6 in top area
set m6_offset 0.513
set m6_pitch 5.4
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

# Channels between stacked partitions
# A channel's rows are about 4 um tall, and the M6 pitch leaves one pair in
# it, often beside one partition. The rows at the far side then drew their
# supply along 3 um of M5, so each channel gets a second pair half a pitch
# from the first wherever that pair fits inside the channel's grid.
foreach lower $partitions {
  foreach upper $partitions {
    set below [$lower getBBox]
    set above [$upper getBBox]
    if {[$below xMax] <= [$above xMin] || [$above xMax] <= [$below xMin]} continue
    set channel_bottom [expr {[$below yMax] / $dbu + $grid_halo_y}]
    set channel_top [expr {[$above yMin] / $dbu - $grid_halo_y}]
    if {$channel_top <= $channel_bottom || $channel_top - $channel_bottom > $::env(TOP_CHANNEL_LIMIT)} continue
    set first [expr {$core_bottom + $m6_offset + $m6_pitch / 2}]
    set step [expr {ceil(($channel_bottom - $first) / $m6_pitch)}]
    for {set centre [expr {$first + $step * $m6_pitch}]} {$centre < $channel_top} {set centre [expr {$centre + $m6_pitch}]} {
      if {$centre - 0.144 < $channel_bottom || $centre + 0.384 + 0.144 > $channel_top} continue
      add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -number_of_straps 1 \
        -offset [expr {$centre - $core_bottom}]
    }
  }
}

# M7 in the west strip
# The strip's M6 straps end at the slice column's halo, where the regular M7
# pitch leaves the nearest VDD strap 8.7 um inside the strip. The buffers at
# the strip's east edge then drew their VDD along that much M6, so a VSS and
# a VDD strap on M7 run just inside the edge.
set column_box ""
foreach inst $partitions {
  if {[[$inst getMaster] getName] eq "rsv_slc"} {
    set column_box [$inst getBBox]
  }
}
set column_west [expr {[$column_box xMin] / $dbu}]
set strip_east [expr {$column_west - $::env(MACRO_ROWS_HALO_X)}]
set m7_width 0.544
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {5.4 - $m7_width}] -pitch 10.8 -offset 2.7 \
  -number_of_straps [expr {int(($strip_east - 2.2 - $core_left - 2.7) / 10.8)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing 0.856 -pitch 10.8 -number_of_straps 1 \
  -offset [expr {$strip_east - 2.2 - $core_left}] -starts_with GROUND

# M7 over the partitions and the channels east of the strip
# Sign-off feeds a partition's current into each of its M6 supply pins at the
# point nearest the partition's centre. At 10.8 um per net that current ran
# up to 3.8 um along a 0.288 um pin to the nearest M7 strap, and half of the
# slices' 3.2% drop on VSS lay in that piece of M6 (signoff-top-3). East of
# the strip each net therefore gets a strap every 5.4 um, phased so that a
# VSS strap runs over the middle of the slice column, since the column's
# middle is 19 um from the nearest VSS bumps and 6 um from VDD's. The deck
# allows M7 0.64 um at most (M7.W.2), which the LEF does not say.
set column_middle [expr {([$column_box xMin] + [$column_box xMax]) / 2.0 / $dbu}]
set m7_column_width 0.6
set m7_first [expr {$column_middle - $core_left - 5.4 * floor(($column_middle - $strip_east - 1.0) / 5.4)}]
set core_width [expr {[$core xMax] / $dbu - $core_left}]
add_pdn_stripe -grid top -layer M7 -width $m7_column_width -spacing [expr {2.7 - $m7_column_width}] -pitch 5.4 \
  -offset $m7_first -starts_with GROUND \
  -number_of_straps [expr {int(($core_width - $m7_first - 2.7 - $m7_column_width) / 5.4) + 1}]

# M8 and M9
# Both are as wide as the rule deck allows (2 um), at its 1 um spacing for
# wide metal. M8 carries no signals and is laid at that limit. The bumps land
# on M9, so a strap of the right net must run through every bump centre,
# which with bumps 25 um apart allows pair pitches of 50/(2k+1) um. With
# both at 10 um the slices' middle still read 2.45% on VSS after the M7
# change, so M9 takes 50/9 um (trials on route-top-5's database).
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 \
  -offset [expr {$bump_first - $core_bottom}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.77 -spacing [expr {50.0 / 18 - 1.77}] -pitch [expr {50.0 / 9}] \
  -offset [expr {$bump_first - $core_left}] -starts_with POWER

# V6 and V8 get wider cut pitches than pdngen's default arrays, which break
# the deck's via spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 supply pins join the M7 straps
define_pdn_grid -macro -cells $partition_masters -name partitions -voltage_domains CORE \
  -halo "$grid_halo_x $grid_halo_y $grid_halo_x $grid_halo_y"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
