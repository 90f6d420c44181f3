# Slice partition (rsv_slc), in ps and fF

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

# The bank macro has a typical view only, so its arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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

# Every functional input comes from a top or SCH flop clocked near the mean
# arrival, at least 80 ps away through the strip or a channel. Hold on these
# inputs is closed against that, and the top closes the rest on its own wires
# from the slice's timing view.
set earliest_input 80

# return beats from the landing flops in the west strip
set return_inputs [get_ports {ret_valid[*] ret_data[*] ret_tag[*]}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] [get_ports {ret_data[*]}]

# The valids and tags decode into the lane entries' clock-gate enables, whose
# check is against the gate's early clock, so they get more of the cycle
# inside. The top drives them from the same landing flops as the data.
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {ret_valid[*] ret_tag[*]}]
set_input_delay {*}$outside -min $earliest_input $return_inputs
set_output_delay {*}$outside -max [expr {0.75 * $period}] [get_ports {lane_free[*]}]
set_output_delay {*}$outside -min 0 [get_ports {lane_free[*]}]

# job settings and reset from the top
set top_inputs [get_ports {cfg_format[*] cfg_samples8 rst_n}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $top_inputs
set_input_delay {*}$outside -min $earliest_input $top_inputs

# regions, candidates and picks with SCH
set scheduler_inputs [get_ports {rgn_valid rgn_seq[*] rgn_count[*] pick_valid pick_slot[*]}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $scheduler_inputs
set_input_delay {*}$outside -min $earliest_input $scheduler_inputs
set scheduler_outputs [get_ports {cand_valid cand_slot[*] cand_seq[*] cand_sector[*]}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] $scheduler_outputs
set_output_delay {*}$outside -min 0 $scheduler_outputs

# picked sector to the write mux
set sector_outputs [get_ports {sec_valid sec_data[*]}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] $sector_outputs
set_output_delay {*}$outside -min 0 $sector_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
