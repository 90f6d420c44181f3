# M8 and M9 resistance for the flow's drop analysis

# The platform gives the two top layers no resistance, which stops the flow's
# own IR analysis (PSM-0021). The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

source $::env(FLOW_SCRIPTS)/common/net_names.tcl
