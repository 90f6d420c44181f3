# Scheduler partition (rsv_sch), placed once against the east edge

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = rsv_sch
export DESIGN_NICKNAME = rsv_sch

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/rsv_pkg.sv \
                        $(PROJECT_ROOT)/rtl/common/rsv_clock_gate.sv \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/sch/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rsv_sch.sdc
export RSV_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# Small register arrays (candidate copies, request queues) map to flops.
export SYNTH_MEMORY_MAX_BITS = 16384

# corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan: 712 sites by 637 rows, 1.08 um from the die edge
export DIE_AREA = 0 0 40.608 174.15
export CORE_AREA = 1.08 1.08 39.528 173.07
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/rsv_sch/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/common/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/common/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/common/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/common/detail_place.tcl
export RSV_SCAN_CHAINS = 8
# Spares are counted against the final cell count, about a tenth above the
# count at global placement. Some groups sit next to the pick unit, where
# revision B adds the third-last channel check: centred on the blocked-channel
# mask and the last-pick registers that its patch drives and reads, since the
# whole unit's middle lies 28 um from them (respin trial).
export RSV_SPARE_PERCENT = 2.2
export RSV_SPARE_NEAR = u_pick.blocked* 6 u_pick.last_* 3

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/common/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Sign-off read design-rule slew 1.5 ps over the library's limit at FF on a
# net of 72 loads that the flow's extraction read about 20 ps lower, so
# repair keeps a tenth below the limit.
export SLEW_MARGIN = 10
# Sign-off read the routed SCH 7 ps worse than the flow's last report did,
# so repair aims 15 ps above zero.
export SETUP_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/common/net_names.tcl
