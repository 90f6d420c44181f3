# Supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array on M9: VDD bumps at (12.5 + 50i, 12.5 + 50j) um and VSS bumps at
# (37.5 + 50i, 37.5 + 50j) um. The M8 and M9 straps are laid so that a strap
# of the right net runs through the centre of every bump.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set bump_first 12.5
set strap_width 1.6

# One grid over the die. Its M9 straps are the supply pins, where the bumps
# land. Offsets count from the core's lower-left corner to a strap's centre.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails, M5 and M6 in top area
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Whole die: M7 over the partitions, M8 and M9 to the bumps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {5 - $strap_width}] -pitch 10 \
  -offset [expr {$bump_first - $core_bottom}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {5 - $strap_width}] -pitch 10 \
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
set partition_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] getType] == "BLOCK" && [lsearch $partition_masters $master] < 0 } {
    lappend partition_masters $master
  }
}
define_pdn_grid -macro -cells $partition_masters -name partitions -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
