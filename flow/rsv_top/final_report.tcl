# M8 and M9 resistance for the flow's drop analysis

# The platform gives the two top layers no resistance, which stops the flow's
# own IR analysis (PSM-0021). The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

source $::env(FLOW_SCRIPTS)/common/net_names.tcl

# Port nets
# The corridor step leaves some ports on nets of other names (the repeaters'
# and the placer's), and write_verilog then drops the port's connection
# (scan_in[9] and 42 more in route-top-5), so each port's net takes the
# port's name before the netlist is written.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
  if {[llength [$net getBTerms]] != 1 || [$block findNet [$bterm getName]] ne "NULL"} {
    utl::error FLW 987 "port [$bterm getName]: its net [$net getName] cannot take the port's name"
  }
  $net rename [$bterm getName]
}
