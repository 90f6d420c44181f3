# After global placement: spare cells, then the placed-design gate

source $::env(FLOW_SCRIPTS)/common/spares.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/common/check_placed.tcl
