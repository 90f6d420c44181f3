# After global placement: the top's own scan chains, spare cells, then the placed-design gate

source $::env(FLOW_SCRIPTS)/common/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/common/spares.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/common/check_placed.tcl
