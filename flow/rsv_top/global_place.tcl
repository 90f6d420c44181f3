# After global placement: the top's own scan chains, spare cells, the scan
# enable's tree, then the placed-design gate

source $::env(FLOW_SCRIPTS)/common/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/common/spares.tcl
source $::env(FLOW_SCRIPTS)/common/fanout_tree.tcl
rsv_fanout_tree scan_en_buffered BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L 24 6
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/common/check_placed.tcl
