# After global placement: scan chains, spare cells, then the gate on what was built

source $::env(FLOW_SCRIPTS)/common/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/common/spares.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/common/check_placed.tcl
