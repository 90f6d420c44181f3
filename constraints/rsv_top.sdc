# Chirchiq-RSV top level (rsv_top), in ps and fF

source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow reads this file without one and so times
# the functional mode; the scan flops' SI checks stand in that mode too, so
# shift paths get hold repair alongside functional ones.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock
set period 943
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# modes
if {$mode eq "func"} {
  # Functional mode: every clock gate follows its enable and every scan mux takes D.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: every clock gate is open and every scan mux takes SI.
  set_case_analysis 1 [get_ports scan_en]
}

# boundary electricals
# The hand-off's timing views are written with RSV_TIMING_VIEW set, because
# write_timing_model would fold the driving cell into every arc.
if {![info exists ::env(RSV_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# budgets outside the block
set write_budget 613
set l2_budget 424
set north_budget 377
set scan_budget [expr {0.40 * $period}]
if {$mode eq "shift"} {
  set write_budget $scan_budget
  set l2_budget $scan_budget
  set north_budget $scan_budget
}

# write port, east edge
set_input_delay {*}$outside -max $write_budget [get_ports {wr_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wr_credit[*]}]
set write_outputs [get_ports {wr_valid wr_addr[*] wr_data[*] wr_strb[*]}]
set_output_delay {*}$outside -max $write_budget $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs

# L2 ports, west edge
set l2_inputs [get_ports {l2_*_req_ready l2_*_ret_valid l2_*_ret_data[*] l2_*_ret_tag[*]}]
set_input_delay {*}$outside -max $l2_budget $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set l2_outputs [get_ports {l2_*_req_valid l2_*_req_addr[*] l2_*_req_tag[*] l2_*_ret_credit}]
set_output_delay {*}$outside -max $l2_budget $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# command, response and reset, north edge
set north_inputs [get_ports {cmd_valid cmd_data[*] rsp_ready rst_n}]
set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set north_outputs [get_ports {cmd_ready rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# scan, north edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
