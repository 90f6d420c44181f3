# Scheduler partition (rsv_sch), in ps and fF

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
# Timing views are written with RSV_TIMING_VIEW set, because
# write_timing_model would fold the driving cell into every arc.
if {![info exists ::env(RSV_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# write port, east edge, through the top's short channel
set write_outputs [get_ports {wr_valid wr_addr[*] wr_data[*] wr_strb[*]}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs
set_input_delay {*}$outside -max [expr {0.70 * $period}] [get_ports {wr_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wr_credit[*]}]

# picked sectors from the top's write mux
set sector_inputs [get_ports {wsec_valid wsec_data[*]}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $sector_inputs
set_input_delay {*}$outside -min 0 $sector_inputs

# read requests to the request stage in the west strip
set_output_delay {*}$outside -max [expr {0.75 * $period}] [get_ports {req_valid[*] req_addr[*] req_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid[*] req_addr[*] req_tag[*]}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] [get_ports {req_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_ready[*]}]

# regions, candidates and picks with the four slices
set slice_inputs [get_ports {cand_valid[*] cand_slot[*] cand_seq[*] cand_sector[*]}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set slice_outputs [get_ports {rgn_valid rgn_seq[*] rgn_count[*] pick_valid[*] pick_slot[*]}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# The east copy of the port reset comes from a flop in the top's east lane,
# next to this edge, and gates wr_valid in the same cycle, so it gets only
# what that flop and its short wire need.
set_input_delay {*}$outside -max [expr {0.10 * $period}] [get_ports rst_port_n]
set_input_delay {*}$outside -min 0 [get_ports rst_port_n]

# job from the command decoder, and the unit reset
set decoder_inputs [get_ports {job_start cfg_* rst_n}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $decoder_inputs
set_input_delay {*}$outside -min 0 $decoder_inputs
set_output_delay {*}$outside -max [expr {0.75 * $period}] [get_ports {job_done job_sectors[*]}]
set_output_delay {*}$outside -min 0 [get_ports {job_done job_sectors[*]}]

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
