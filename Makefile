# Chirchiq-RSV build: flow stages per level, floorplan checks and sign-off

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
# The placer, the router and the repair give the same result only at the same
# thread count, so each level's flow runs at a pinned count. The top runs
# alone after both partitions, so it takes 12 of the machine's 15 cores
# (from route-top-7; route-top-6 and earlier ran at 8).
THREADS_rsv_slc ?= 8
THREADS_rsv_sch ?= 8
THREADS_rsv_top ?= 12
export TMPDIR ?= /tmp

PARTITIONS := rsv_slc rsv_sch
LEVELS := $(PARTITIONS) rsv_top

# DFFHQx4 has no scan twin, and the platform's own list would keep the kit's
# clock gates out, so the list is given here on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

flow_dir = build/flow/$(1)
# The flow's own Makefile runs one stage at a time (-j1): under make -j it
# looks for a stage's SDC, which the stage's database rule writes, before
# that rule has run ("No rule to make target 2_1_floorplan.sdc").
results = $(call flow_dir,$(1))/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(call flow_dir,$(1)) \
  NUM_CORES=$(or $(THREADS_$(1)),$(NUM_CORES)) DONT_USE_CELLS='$(DONT_USE)' PRE_FILLCELL_TCL=$(CURDIR)/$(call eco_script,$(1)) \
  $(if $(filter rsv_top,$(1)),VIEW_DIR=$(CURDIR)/$(FLOW_VIEW_DIR))

rtl_dirs = common $(if $(filter rsv_top,$(1)),slc sch top,$(patsubst rsv_%,%,$(1)))
rtl_inputs = $(foreach dir,$(call rtl_dirs,$(1)),rtl/$(dir)/*.sv) flow/$(1)/config.mk constraints/$(1).sdc \
  $(if $(filter rsv_top,$(1)),$(TOP_VIEWS))
# The timing ECO after detailed routing (the fill step's hook): the SLVT
# swaps at every level, and at the top a round of hold, slew and setup
# fixes with routing (flow/eco/top_route_eco.tcl, which sources the first).
eco_script = flow/eco/$(if $(filter rsv_top,$(1)),top_route_eco.tcl,route_eco.tcl)
eco_inputs = flow/eco/extract.tcl flow/eco/route_eco.tcl \
  $(if $(filter rsv_top,$(1)),flow/eco/top_route_eco.tcl flow/eco/tap_offsets.tcl)
# views.tcl runs after a partition's flow and only for its views
flow_inputs = $(filter-out flow/common/views.tcl,$(wildcard flow/common/*.tcl)) flow/$(1)/* constraints/$(1).sdc

.PHONY: all synth place top views signoff signoff-all signoff-checks targets targets-bad-inputs ir-sum scan scan-bad-input fourstate fourstate-bad-input flat-timing flat-timing-bad-input early check-floorplan check-floorplan-bad-input strip-report ci FORCE
.SECONDARY:
all: place

# Stages are redone when the content of their inputs changes, not their
# dates. A changed stamp clears the flow's results from that stage on, and
# the flow's own dependencies rebuild the rest.
build/flow/%/rtl.md5: FORCE
	@mkdir -p $(@D)
	@cat $(call rtl_inputs,$*) | md5sum > $@.new
	@if ! cmp -s $@.new $@; then mv $@.new $@; $(call orfs,$*) clean_synth >/dev/null; else rm $@.new; fi

build/flow/%/flow.md5: build/flow/%/rtl.md5 FORCE
	@cat $(call flow_inputs,$*) | md5sum > $@.new
	@if ! cmp -s $@.new $@; then mv $@.new $@; $(call orfs,$*) clean_floorplan clean_place >/dev/null; else rm $@.new; fi

# The timing ECO after detailed routing runs in the flow's fill step, so a
# change to it redoes the flow from fill on.
build/flow/%/eco.md5: build/flow/%/flow.md5 FORCE
	@cat $(call eco_inputs,$*) | md5sum > $@.new
	@if ! cmp -s $@.new $@; then mv $@.new $@; \
	  rm -f $(addprefix $(call results,$*)/,5_3_fillcell.odb 5_route.odb 5_route.sdc 6_*); else rm $@.new; fi

# flow stages of each partition
synth-%: build/flow/%/rtl.md5
	$(call orfs,$*) synth
floorplan-%: build/flow/%/flow.md5
	$(call orfs,$*) floorplan
global-place-%: build/flow/%/flow.md5
	$(call orfs,$*) 3_3_place_gp
place-%: build/flow/%/flow.md5
	$(call orfs,$*) place
cts-%: build/flow/%/flow.md5
	$(call orfs,$*) cts
route-%: build/flow/%/flow.md5
	$(call orfs,$*) route
finish-%: build/flow/%/eco.md5
	$(call orfs,$*) finish

synth: $(addprefix synth-,$(PARTITIONS))
place: $(addprefix place-,$(PARTITIONS))
top: place-rsv_top

# Partition views: the LEF abstract and a Liberty view a corner (slow and
# fast for the flow, typical as well for sign-off), each corner in an
# openroad session of its own. The top's flow is built on views of the
# partitions' routed databases (6_final) in build/flow/views_6_final, since
# views of their clock-tree databases gave the top a partition latency that
# the routed partition no longer has; FLOW_VIEW_SOURCE names another stage
# (CI builds the top on 3_place). Sign-off reads the views in
# build/flow/views, written from the partitions' newest database (3_place,
# 4_cts, 5_route or 6_final), or from the one that VIEW_SOURCE names;
# make signoff names 6_final. A partition's flow is run only when the
# database is missing.
VIEW_DIR := build/flow/views
FLOW_VIEW_SOURCE ?= 6_final
FLOW_VIEW_DIR := build/flow/views_$(FLOW_VIEW_SOURCE)
VIEW_STAGES := 3_place 4_cts 5_route 6_final
TOP_VIEWS := $(foreach level,$(PARTITIONS),$(addprefix $(FLOW_VIEW_DIR)/$(level),.lef _slow.lib _fast.lib _typical.lib \
  _slow.latency _fast.latency _typical.latency))
stage_target = $(subst 3_place,place,$(subst 4_cts,cts,$(subst 5_route,route,$(subst 6_final,finish,$(1)))))
newest_database = $(firstword $(shell ls -t $(foreach stage,$(VIEW_STAGES),$(call results,$(1))/$(stage).odb) 2>/dev/null))
view_database = $(if $(VIEW_SOURCE),$(call results,$(1))/$(VIEW_SOURCE).odb,$(call newest_database,$(1)))
view_prerequisite = $(or $(wildcard $(call view_database,$(1))),$(call stage_target,$(or $(VIEW_SOURCE),3_place))-$(1))
write_view = RSV_VIEW_DATABASE=$(CURDIR)/$(2) \
  RSV_VIEW_DIR=$(CURDIR)/$(3) $(call orfs,$(1)) run CORNERS=$(4) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(4)

# The view session and the pi models of its input pins (flow/common/pi_model.py)
VIEW_SCRIPTS := flow/common/views.tcl flow/common/pi_model.py
# The stamps depend on their inputs rather than on FORCE. With FORCE, Make 4.4
# remade every view after the first that shared the stamp.
$(VIEW_DIR)/%.md5 $(FLOW_VIEW_DIR)/%.md5: $(VIEW_SCRIPTS) constraints/%.sdc
	@mkdir -p $(@D)
	@cat $^ | md5sum > $@.new
	@if ! cmp -s $@.new $@; then mv $@.new $@; else rm $@.new; fi

.SECONDEXPANSION:
$(VIEW_DIR)/%_slow.lib: $(VIEW_DIR)/%.md5 $$(call view_prerequisite,$$*)
	$(call write_view,$*,$(or $(call view_database,$*),$(call results,$*)/3_place.odb),$(VIEW_DIR),slow)
$(VIEW_DIR)/%_fast.lib: $(VIEW_DIR)/%.md5 $$(call view_prerequisite,$$*)
	$(call write_view,$*,$(or $(call view_database,$*),$(call results,$*)/3_place.odb),$(VIEW_DIR),fast)
$(VIEW_DIR)/%_typical.lib: $(VIEW_DIR)/%.md5 $$(call view_prerequisite,$$*)
	$(call write_view,$*,$(or $(call view_database,$*),$(call results,$*)/3_place.odb),$(VIEW_DIR),typical)
$(FLOW_VIEW_DIR)/%_slow.lib: $(FLOW_VIEW_DIR)/%.md5 $$(call results,$$*)/$(FLOW_VIEW_SOURCE).odb
	$(call write_view,$*,$(call results,$*)/$(FLOW_VIEW_SOURCE).odb,$(FLOW_VIEW_DIR),slow)
$(FLOW_VIEW_DIR)/%_fast.lib: $(FLOW_VIEW_DIR)/%.md5 $$(call results,$$*)/$(FLOW_VIEW_SOURCE).odb
	$(call write_view,$*,$(call results,$*)/$(FLOW_VIEW_SOURCE).odb,$(FLOW_VIEW_DIR),fast)
$(FLOW_VIEW_DIR)/%_typical.lib: $(FLOW_VIEW_DIR)/%.md5 $$(call results,$$*)/$(FLOW_VIEW_SOURCE).odb
	$(call write_view,$*,$(call results,$*)/$(FLOW_VIEW_SOURCE).odb,$(FLOW_VIEW_DIR),typical)
ifneq ($(FLOW_VIEW_SOURCE),6_final)
$(call results,rsv_slc)/$(FLOW_VIEW_SOURCE).odb:
	$(MAKE) $(call stage_target,$(FLOW_VIEW_SOURCE))-rsv_slc
$(call results,rsv_sch)/$(FLOW_VIEW_SOURCE).odb:
	$(MAKE) $(call stage_target,$(FLOW_VIEW_SOURCE))-rsv_sch
endif

# A level's final database. The flow's finish step streams the GDS again
# each time it runs (its GDS rule depends on a phony check), so a check
# after sign-off that ran it would leave a GDS that sign-off did not read,
# and the top's levels check and the hand-off refuse that. The project's
# own checks therefore depend on the final database and run the flow only
# when it is missing.
final_odb = $(call results,$(1))/6_final.odb
final_odbs = $(foreach level,$(LEVELS),$(call final_odb,$(level)))
$(foreach level,$(LEVELS),$(eval $(call final_odb,$(level)): ; $$(MAKE) finish-$(level)))

# The slow session writes the abstract as well.
$(VIEW_DIR)/%.lef: $(VIEW_DIR)/%_slow.lib
	@test -f $@ || { echo "$@ is missing: remove $< and make it again"; exit 1; }
$(FLOW_VIEW_DIR)/%.lef: $(FLOW_VIEW_DIR)/%_slow.lib
	@test -f $@ || { echo "$@ is missing: remove $< and make it again"; exit 1; }
# and each corner's session the partition's mean clock arrival
$(VIEW_DIR)/%.latency: $(VIEW_DIR)/%.lib
	@test -f $@ || { echo "$@ is missing: remove $< and make it again"; exit 1; }
$(FLOW_VIEW_DIR)/%.latency: $(FLOW_VIEW_DIR)/%.lib
	@test -f $@ || { echo "$@ is missing: remove $< and make it again"; exit 1; }
views-%: $(VIEW_DIR)/%.lef $(VIEW_DIR)/%_slow.lib $(VIEW_DIR)/%_fast.lib $(VIEW_DIR)/%_typical.lib ;
views: $(addprefix views-,$(PARTITIONS))
build/flow/rsv_top/rtl.md5: $(TOP_VIEWS)

# The checks below read the placed database, or with PLACED=3_3_place_gp the
# one after global placement, which is as far as CI builds.
PLACED ?= 3_place
placed_target = $(if $(filter 3_place,$(PLACED)),place,global-place)

# project checks of the placed partitions
check-floorplan-%: $$(placed_target)-%
	LEVEL=$* DATABASE=$(call results,$*)/$(PLACED).odb CONFIG=flow/$*/config.mk \
	  openroad -no_init -no_splash -exit -log $(call flow_dir,$*)/check_floorplan.log scripts/check_floorplan.tcl
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))
check-floorplan-bad-input: $$(placed_target)-rsv_sch
	PLACED=$(PLACED) bash tests/floorplan/run_bad_input.sh

# the same for the placed top, and its west strip and slice pin report
check-floorplan-rsv_top: $(placed_target)-rsv_top
	DATABASE=$(call results,rsv_top)/$(PLACED).odb CONFIG=flow/rsv_top/config.mk \
	  openroad -no_init -no_splash -exit -log $(call flow_dir,rsv_top)/check_floorplan.log scripts/top_check_floorplan.tcl
strip-report: place-rsv_top
	TOP_ODB=$(call results,rsv_top)/3_place.odb TOP_REPORT_DIR=$(call flow_dir,rsv_top) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(call flow_dir,rsv_top)/strip_report.log scripts/top_strip_report.tcl

# picture of a placed partition
picture-%: place-%
	DATABASE=$(call results,$*)/3_place.odb BOXES=$(call flow_dir,$*)/3_place.boxes \
	  openroad -no_init -no_splash -exit scripts/placement_boxes.tcl
	BOXES=$(call flow_dir,$*)/3_place.boxes PNG=$(call flow_dir,$*)/3_place.png python3 scripts/layout_picture.py

# sign-off's early run on a placed database, or on a level's synthesized netlist
early-placed-%: $$(placed_target)-%
	signoff run signoff/$*.toml --early $(call results,$*)/$(PLACED).odb
early-synth-%: synth-%
	signoff run signoff/$*.toml --early $(call results,$*)/1_2_yosys.v
early: early-placed-rsv_slc early-placed-rsv_sch early-synth-rsv_top

# make signoff rebuilds both revisions of every level and judges them, in
# phases, so that no two flows ever work in one level's folder at once:
#   1. both partitions' flows to GDS, side by side, and their floorplan checks
#   2. the top's flow on the partitions' routed views, beside the partitions'
#      sign-off, their revision B respins and sign-off; then the top's
#      sign-off beside its revision B database; then the top's revision B
#      sign-off alone (the two top-level sign-offs beside the partitions'
#      filled the machine's 47 GB in the release run)
#   3. the project's own checks of both revisions, the hand-off views and
#      the base-layer XOR of the two top-level GDS
# Each phase runs when an earlier one failed (-k), and make signoff fails
# if any did. Sign-off records its figures in runs/signoff.csv.
SIGNOFF_RECORD ?=
signoff-%: finish-%
	signoff run signoff/$*.toml $(SIGNOFF_RECORD)
# The top's levels and drop checks read the partitions' sign-off reports,
# and it is judged on the views written from their routed databases.
signoff-rsv_top: finish-rsv_top views signoff-rsv_slc signoff-rsv_sch
	signoff run signoff/rsv_top.toml $(SIGNOFF_RECORD)
signoff:
	@status=0; \
	$(MAKE) -k -j2 finish-rsv_slc finish-rsv_sch || status=1; \
	$(MAKE) -k VIEW_SOURCE=6_final check-floorplan-rsv_slc check-floorplan-rsv_sch views $(TOP_VIEWS) || status=1; \
	$(MAKE) -k -j4 VIEW_SOURCE=6_final SIGNOFF_RECORD=--record signoff-rsv_top revision-b-signoff-rsv_slc \
	  revision-b-signoff-rsv_sch $(call revision_b_results,rsv_top)/6_final.odb || status=1; \
	$(MAKE) -k VIEW_SOURCE=6_final SIGNOFF_RECORD=--record REVISION_B_PARTITION_SIGNOFF= revision-b-signoff-rsv_top \
	  || status=1; \
	$(MAKE) -k VIEW_SOURCE=6_final check-floorplan-rsv_top signoff-checks revision-b-checks handoff xor xor-bad-input \
	  || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a phase failed, see above"; fi; \
	exit $$status
signoff-all: check-floorplan $(addprefix signoff-,$(LEVELS)) signoff-checks
signoff-checks: targets scan fourstate flat-timing view-check check-floorplan-bad-input \
  targets-bad-inputs scan-bad-input fourstate-bad-input flat-timing-bad-input view-check-bad-input

# the targets that sign-off does not measure, on each level's final database
targets-%: $$(call final_odb,$$*)
	bash scripts/targets/run.sh $* $(call results,$*)
targets-rsv_top: $(final_odbs)
	bash scripts/targets/run.sh rsv_top $(call results,rsv_top)
targets: $(addprefix targets-,$(LEVELS)) ir-sum
targets-bad-inputs: $(final_odbs)
	bash tests/targets/run_bad_inputs.sh
	bash tests/targets/run_ir_sum_bad_inputs.sh

# each rail's static drop, the top's and the worst partition's added up,
# from the sign-off reports of the three levels
ir-sum: $(foreach level,$(LEVELS),build/signoff/$(level)/report.json)
	python3 scripts/targets/ir_sum.py --top build/signoff/rsv_top/report.json \
	  --partition rsv_slc build/signoff/rsv_slc/report.json --partition rsv_sch build/signoff/rsv_sch/report.json

build/signoff/%/report.json:
	@echo "FAIL $@ is missing: run make signoff-$* first"; exit 1

# scan shift through every chain of a level's final netlist, the top's with
# the partitions' netlists
scan-%: $$(call final_odb,$$*)
	bash scripts/scan/scan_shift.sh $* $(call results,$*)/6_final.v
scan-rsv_top: $(final_odbs)
	bash scripts/scan/scan_shift.sh rsv_top $(foreach level,rsv_top rsv_slc rsv_sch,$(call results,$(level))/6_final.v)
scan: $(addprefix scan-,$(LEVELS))
scan-bad-input: $(call final_odb,rsv_sch)
	bash tests/scan/run_bad_input.sh $(call results,rsv_sch)/6_final.v

# flat timing across the hierarchy, from every level's final netlist and SPEF
flat_files = $(call results,$(1))/6_final.v $(call results,$(1))/6_final.spef
flat-timing: $(final_odbs)
	bash scripts/flat_timing/run_flat_timing.sh --top $(call flat_files,rsv_top) \
	  --partition rsv_slc $(call flat_files,rsv_slc) --partition rsv_sch $(call flat_files,rsv_sch)
flat-timing-bad-input: $(final_odbs)
	bash tests/flat_timing/run_bad_input.sh

# four-state Icarus run of the RTL from reset
fourstate:
	bash scripts/fourstate/fourstate.sh
fourstate-bad-input:
	bash tests/fourstate/run_bad_input.sh

# the checks of every landing: testbench, mutants, coverage, the slice flow
# through global placement, early sign-off and the floorplan checks
ci:
	bash scripts/ci_checks.sh

# hand-off views of both revisions, and the base-layer XOR
include mk/handoff.mk

# revision B sources, bench and sign-off, and the metal-only respin
include mk/revision_b.mk
include mk/respin.mk

# boundary slack through the views against flat timing, and revision B's flat timing
include mk/view_check.mk
