# Partition power grid, with its supply pins on M6

source $::env(FLOW_SCRIPTS)/common/grid.tcl

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2, vertical straps on M5, horizontal straps on M6.
# The M6 straps are the partition's supply pins, where the top's M7 lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
  lassign [dict get $::rsv_straps $layer] offset width spacing pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

set block [ord::get_db_block]

# The SRAMs' supply pins are horizontal M4 bars. Each SRAM gets its own M5
# straps at half the core pitch, joined to the bars below and to M6 above.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
if {[llength $macro_masters]} {
  define_pdn_grid -name sram -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
  lassign [dict get $::rsv_straps M5] offset width spacing pitch
  add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch [expr {$pitch / 2}] -offset $offset
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
