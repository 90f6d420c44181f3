# Chirchiq-RSV top level, with the partitions as hardened macros

export PLATFORM = asap7
export DESIGN_NAME = rsv_top
export DESIGN_NICKNAME = rsv_top

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
export TOP_FLOW_DIR PROJECT_ROOT

# views of the partitions' routed databases, written by the project's
# Makefile, which passes VIEW_DIR
VIEW_DIR ?= $(PROJECT_ROOT)/build/flow/views_6_final
export ADDITIONAL_LEFS = $(VIEW_DIR)/rsv_slc.lef $(VIEW_DIR)/rsv_sch.lef
export ADDITIONAL_LIBS = $(VIEW_DIR)/rsv_slc_slow.lib $(VIEW_DIR)/rsv_sch_slow.lib
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(VIEW_DIR)/rsv_slc_fast.lib $(VIEW_DIR)/rsv_sch_fast.lib

# synthesis
# The partitions come in as black boxes from their Liberty views. Their RTL is
# left out, because slang elaborates a blackboxed module's body and then gives
# the instance that module's generate variables as parameters.
export SYNTH_HDL_FRONTEND = slang
TOP_RTL ?= $(PROJECT_ROOT)/rtl/common/rsv_pkg.sv \
           $(PROJECT_ROOT)/rtl/common/rsv_clock_gate.sv \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_RTL)
TOP_SDC ?= $(PROJECT_ROOT)/constraints/rsv_top.sdc
export SDC_FILE = $(TOP_SDC)
export RSV_SDC = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# timing corners after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# floorplan
export DIE_AREA = 0 0 253.584 375.84
export CORE_AREA = 1.08 1.08 252.504 374.76
export TOP_STRIP_WIDTH = 40
export TOP_SLICE_CHANNEL = 8
export TOP_MUX_CHANNEL = 11.9
export TOP_EAST_LANE = 4.8
export TOP_NORTH_LANE = 4.8
export TOP_CHANNEL_LIMIT = 12
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/common/scan_swap.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets route on M5 and above, whose resistance the tree's estimate
# assumes (set_wire_rc -clock -layer M5).
export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# placement
export PLACE_DENSITY = 0.50
# The placer's congestion estimate spreads each net over its bounding box, and
# nets between the strip and u_sch span the slice column, where the top has M7
# alone. It then inflates cells for congestion that routing never sees, so the
# top is placed for timing only and judged by global-route overflow.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export RSV_SCAN_CHAINS = 8
export RSV_SCAN_FIRST_CHAIN = 44
# Spares are placed against the placed cell count, and the tree's pads, hold
# buffers and repair add about a quarter to the top's cells after them
# (637 spares were 2.61% of 24,409 cells in route-top-4 at 3.2%), so 2.5% at
# placement gives about 2% of the final count.
export RSV_SPARE_PERCENT = 2.5

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
# The builder makes the registers' trees alone, one per region; the
# partitions and the region roots get a spine of their own after it, balanced
# on their views' insertion delay and the regions' own.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_spine.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 15
# Sign-off read 11 gate outputs up to 99 fF against the library's 92.2 fF
# and slew over 0.32 ns where the flow's extraction had them inside, so
# design-rule repair keeps a margin below both (signoff-top-2). The return
# trunk's bits run side by side over the column's height, and with a 10%
# margin sign-off still read up to 0.416 ns on 145 of their drivers
# (signoff-top-3), so the top kept a quarter below the slew limit. At a
# quarter, sign-off still read 665 to 800 ps at the far end of the landed
# data bits that run from the strip to the four slices' return pins, where
# the flow's estimate was under its 0.24 ns target (signoff-top-5): sign-off
# over flow was up to 1.41 on those nets, and 0.32 x 0.65 x 1.41 is 0.293 ns,
# under the limit, so the margin is 35%.
export CAP_MARGIN = 15
export SLEW_MARGIN = 35
# The tree's long branches are buffered every 40 um, since unbuffered runs
# carried delay that the tree builder did not see (a free leaf 156 ps after
# its parent in route-top-2). The builder makes one tree per region
# (pre_cts.tcl), each inside its corridor.
export CTS_BUF_DISTANCE = 40
# The landing registers of one port lie in a column along the slices' west
# edges, and the builder's default clusters joined 17 of them over 134 um on
# one leaf (100 ps of slew at the registers in cts-top-8). Clusters of at
# most 16 sinks within 25 um brought that to 65 ps and the hold buffers after
# the tree from 2,421 to 626 (cts-top-9a and 9b).
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 25

# final report and GDS, with the partitions' own GDS merged in; the bank
# macro inside the slice has no layout in the kit
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/rsv_slc/results/asap7/rsv_slc/base/6_final.gds \
                        $(PROJECT_ROOT)/build/flow/rsv_sch/results/asap7/rsv_sch/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*

# global routing
# A few overflowed edges at the slices' west edges are left to the detailed
# router rather than stopping the flow, in the incremental routes after
# repair as well (global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# The top balances its clock again on the global routes before it repairs
# design rules, setup and hold (global_route_balance.tcl), since the balance
# made at placement parasitics did not hold there (grt-top-10). The flow's
# own repair would run ahead of that step, so it is skipped.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_balance.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
