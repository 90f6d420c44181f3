# Scheduler partition pins by edge

source $::env(FLOW_SCRIPTS)/common/pins.tcl

# East edge: the write port and its reset, against the die's east pins
rsv_place_edge right {M4 M6} [concat [rsv_port_names {wr_valid wr_addr* wr_strb* wr_data*}] \
  [rsv_port_names {wr_credit* rst_port_n}]]

# West edge: the picked sector from the write mux, the slices, and read requests to the west strip
rsv_place_edge left {M4 M6} [concat [rsv_port_names {wsec_valid wsec_data*}] \
  [rsv_port_names {cand_* pick_* rgn_*}] [rsv_port_names {req_*}]]

# North edge: clock, reset, scan and the command decoder's job
rsv_place_edge top {M5} [concat [rsv_port_names {clk rst_n scan_*}] \
  [rsv_port_names {job_* cfg_*}]]
