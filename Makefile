# Chirchiq-RSV build: flow stages per level, floorplan checks and sign-off

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
export TMPDIR ?= /tmp

PARTITIONS := rsv_slc rsv_sch
LEVELS := $(PARTITIONS) rsv_top

# DFFHQx4 has no scan twin, and the platform's own list would keep the kit's
# clock gates out, so the list is given here on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

flow_dir = build/flow/$(1)
results = $(call flow_dir,$(1))/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(call flow_dir,$(1)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

rtl_dirs = common $(if $(filter rsv_top,$(1)),slc sch top,$(patsubst rsv_%,%,$(1)))
rtl_inputs = $(foreach dir,$(call rtl_dirs,$(1)),rtl/$(dir)/*.sv) flow/$(1)/config.mk constraints/$(1).sdc
flow_inputs = flow/common/*.tcl flow/$(1)/* constraints/$(1).sdc

.PHONY: all synth place signoff early check-floorplan FORCE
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
finish-%: build/flow/%/flow.md5
	$(call orfs,$*) finish

synth: $(addprefix synth-,$(PARTITIONS))
place: $(addprefix place-,$(PARTITIONS))

# The checks below read the placed database, or with PLACED=3_3_place_gp the
# one after global placement, which is as far as CI builds.
PLACED ?= 3_place
placed_target = $(if $(filter 3_place,$(PLACED)),place,global-place)

# project checks of the placed partitions
.SECONDEXPANSION:
check-floorplan-%: $$(placed_target)-%
	LEVEL=$* DATABASE=$(call results,$*)/$(PLACED).odb CONFIG=flow/$*/config.mk \
	  openroad -no_init -no_splash -exit -log $(call flow_dir,$*)/check_floorplan.log scripts/check_floorplan.tcl
check-floorplan: $(addprefix check-floorplan-,$(PARTITIONS))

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
early: early-placed-rsv_slc early-synth-rsv_sch early-synth-rsv_top

signoff-%: finish-%
	signoff run signoff/$*.toml
signoff: check-floorplan $(addprefix signoff-,$(LEVELS))
