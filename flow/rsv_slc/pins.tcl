# Slice pins by edge

source $::env(FLOW_SCRIPTS)/common/pins.tcl

# West edge: each L2 port's beat, tag, valid and lane credit together, in port order
set west {}
for {set port 0} {$port < 4} {incr port} {
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend west "ret_data\[[expr {256 * $port + $bit}]\]"
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend west "ret_tag\[[expr {16 * $port + $bit}]\]"
  }
  lappend west "ret_valid\[$port\]" "lane_free\[$port\]"
}
rsv_place_edge left {M4 M6} $west

# East edge: sector output, then candidates, picks, region descriptors and job settings
rsv_place_edge right {M4 M6} [concat [rsv_port_names {sec_valid sec_data*}] \
  [rsv_port_names {cand_* pick_* rgn_* cfg_*}]]

# North edge: clock, reset and scan, reached from the channel above the slice
rsv_place_edge top {M5} [rsv_port_names {clk rst_n scan_*}]
