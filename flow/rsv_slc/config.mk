# Slice partition (rsv_slc), placed four times in the top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = rsv_slc
export DESIGN_NICKNAME = rsv_slc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/rsv_pkg.sv \
                        $(PROJECT_ROOT)/rtl/common/rsv_clock_gate.sv \
                        $(PROJECT_ROOT)/rtl/common/rsv_bank_ram.sv \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/slc/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rsv_slc.sdc
export RSV_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# Small register arrays (read-ahead slots, lane entries) map to flops.
export SYNTH_MEMORY_MAX_BITS = 16384

# reorder-bank SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: 2,822 sites by 310 rows, 1.08 um from the die edge
export DIE_AREA = 0 0 154.548 85.86
export CORE_AREA = 1.08 1.08 153.468 84.78
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/rsv_slc/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/rsv_slc/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/common/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/common/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/common/detail_place.tcl
export RSV_SCAN_CHAINS = 9
# Spares are counted against the final cell count, about a tenth above the
# count at global placement. Some groups sit next to the UNORM averaging,
# where revision B rounds the alpha.
export RSV_SPARE_PERCENT = 2.2
export RSV_SPARE_NEAR = u_resolve.u_unorm.* 4

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/common/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Sign-off read the routed SCH 7 ps worse than the flow's last report did,
# so repair aims 15 ps above zero.
export SETUP_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/rsv_slc/detail_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/common/net_names.tcl
