# Hand-off views of every level in both revisions (make handoff)

HANDOFF_DIR ?= build/handoff
HANDOFF_REVISIONS := revA revB
HANDOFF_LEVELS := rsv_slc rsv_sch rsv_top

# The inputs are named by absolute paths, so that the flow's own rules for
# a missing database never start a flow from here. A missing input stops
# the hand-off at the rule at the end of this file.
HANDOFF_FLOW ?= $(CURDIR)/build/flow
HANDOFF_SIGNOFF ?= $(CURDIR)/build/signoff
HANDOFF_CONFIG := $(CURDIR)/signoff
HANDOFF_WORK ?= $(CURDIR)/build/handoff_work

# flow variant and sign-off name of each revision
handoff_variant = $(if $(filter revA,$(1)),base,revb)
handoff_name = $(2)$(if $(filter revB,$(1)),_b)
handoff_final = $(HANDOFF_FLOW)/$(2)/results/asap7/$(2)/$(call handoff_variant,$(1))/6_final
handoff_views = $(HANDOFF_WORK)/$(1)/views

# One openroad session in a level's flow configuration, with the logs in the
# work folder. The top reads the partitions' views of the same revision.
handoff_session = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(HANDOFF_WORK)/$(1)/$(2) NUM_CORES=$(NUM_CORES) \
  $(if $(filter rsv_top,$(2)),VIEW_DIR=$(call handoff_views,$(1))) run

# A Liberty view per corner, each in a session of its own, because with both
# corners loaded the fast model takes the slow clock-to-output.
handoff_liberty = rm -f $(call handoff_views,$(1))/$(2)_$(3).lib; \
  RSV_VIEW_DATABASE=$(call handoff_final,$(1),$(2)).odb RSV_VIEW_DIR=$(call handoff_views,$(1)) \
  $(call handoff_session,$(1),$(2)) CORNERS=$(3) RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(3) \
  >/dev/null && test -s $(call handoff_views,$(1))/$(2)_$(3).lib \
  || { echo "handoff: no $(3) Liberty view of $(2) in $(1), see $(HANDOFF_WORK)/$(1)/$(2)/logs"; exit 1; }

HANDOFF_CONFIG_PY := $(CURDIR)/scripts/handoff/signoff_config.py
HANDOFF_MODE_SDC := $(CURDIR)/scripts/handoff/mode_sdc.tcl

# rules of one level in one revision
define handoff_level
handoff-$(1)-$(2): $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.gds .lef _slow.lib _fast.lib .v .spef _signoff.json) \
  $(HANDOFF_WORK)/$(1)/$(2)/modes.done
	@for mode in $$$$(cut -d '|' -f 1 $(HANDOFF_WORK)/$(1)/$(2)/modes.done); do \
	  test -s $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$$$$mode.sdc \
	  || { echo "handoff: no $$$$mode SDC of $(2) in $(1); remove $(HANDOFF_WORK)/$(1)/$(2)/modes.done"; exit 1; }; \
	done
	@echo "handoff: $(2) $(1) in $(HANDOFF_DIR)/$(1)/$(2)"

$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(call handoff_final,$(1),$(2)).gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(call handoff_final,$(1),$(2)).v
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(2)/$(2).spef: $(call handoff_final,$(1),$(2)).spef
	@mkdir -p $$(@D)
	cp $$< $$@

# views
$(call handoff_views,$(1))/$(2)_slow.lib: $(call handoff_final,$(1),$(2)).odb $(call handoff_final,$(1),$(2)).spef \
  $(VIEW_SCRIPTS) constraints/$(2).sdc \
  $(if $(filter rsv_top,$(2)),$(call handoff_views,$(1))/rsv_slc_slow.lib $(call handoff_views,$(1))/rsv_sch_slow.lib)
	$$(call handoff_liberty,$(1),$(2),slow)
$(call handoff_views,$(1))/$(2)_fast.lib: $(call handoff_final,$(1),$(2)).odb $(call handoff_final,$(1),$(2)).spef \
  $(VIEW_SCRIPTS) constraints/$(2).sdc \
  $(if $(filter rsv_top,$(2)),$(call handoff_views,$(1))/rsv_slc_fast.lib $(call handoff_views,$(1))/rsv_sch_fast.lib)
	$$(call handoff_liberty,$(1),$(2),fast)
$(call handoff_views,$(1))/$(2).lef: $(call handoff_views,$(1))/$(2)_slow.lib
	@test -s $$@ || { echo "handoff: the slow session wrote no $$@"; exit 1; }
$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(call handoff_views,$(1))/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.lib: $(call handoff_views,$(1))/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# SDC by mode, one session a mode at the slow corner
$(HANDOFF_WORK)/$(1)/$(2)/modes.done: $(HANDOFF_CONFIG)/$(call handoff_name,$(1),$(2)).toml \
  $(call handoff_final,$(1),$(2)).odb $(call handoff_final,$(1),$(2)).spef constraints/$(2).sdc \
  $(HANDOFF_CONFIG_PY) $(HANDOFF_MODE_SDC) \
  $(if $(filter rsv_top,$(2)),$(call handoff_views,$(1))/rsv_slc_slow.lib $(call handoff_views,$(1))/rsv_sch_slow.lib)
	@mkdir -p $$(@D) $(HANDOFF_DIR)/$(1)/$(2)
	@rm -f $$@ $(HANDOFF_DIR)/$(1)/$(2)/$(2)_*.sdc
	FLOW_HOME=$(FLOW_HOME) python3 $(HANDOFF_CONFIG_PY) modes $$< > $$@.list
	while IFS='|' read -r mode files settings names; do \
	  out=$(abspath $(HANDOFF_DIR))/$(1)/$(2)/$(2)_$$$$mode.sdc; \
	  env $$$$settings SIGNOFF_MODE=$$$$mode HANDOFF_MODE_VARS="$$$$names" HANDOFF_SDC_FILES="$$$$files" \
	    HANDOFF_DATABASE=$(call handoff_final,$(1),$(2)).odb HANDOFF_SPEF=$(call handoff_final,$(1),$(2)).spef \
	    HANDOFF_SDC_OUT=$$$$out $(call handoff_session,$(1),$(2)) CORNERS=slow \
	    RUN_SCRIPT=$(HANDOFF_MODE_SDC) RUN_LOG_NAME_STEM=sdc_$$$$mode >/dev/null \
	  && test -s $$$$out || { echo "handoff: no $$$$mode SDC of $(2) in $(1), see $(HANDOFF_WORK)/$(1)/$(2)/logs"; exit 1; }; \
	done < $$@.list
	mv $$@.list $$@

# sign-off report
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_signoff.json: $(HANDOFF_SIGNOFF)/$(call handoff_name,$(1),$(2))/report.json \
  $(HANDOFF_CONFIG)/$(call handoff_name,$(1),$(2)).toml $(call handoff_final,$(1),$(2)).gds $(HANDOFF_CONFIG_PY)
	@mkdir -p $$(@D)
	python3 $(HANDOFF_CONFIG_PY) report $(HANDOFF_CONFIG)/$(call handoff_name,$(1),$(2)).toml $$< \
	  $(call handoff_final,$(1),$(2)).gds
	cp $$< $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))
.PHONY: $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix handoff-$(revision)-,$(HANDOFF_LEVELS)))
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
handoff-revA: $(addprefix handoff-revA-,$(HANDOFF_LEVELS))
handoff-revB: $(addprefix handoff-revB-,$(HANDOFF_LEVELS))

# base-layer XOR of the two revisions' top-level GDS, and its bad-input test
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: xor xor-bad-input
xor: $(call handoff_final,revA,rsv_top).gds $(call handoff_final,revB,rsv_top).gds
	$(KLAYOUT_PYTHON) scripts/xor/base_xor.py $^ rsv_top
xor-bad-input: $(call handoff_final,revA,rsv_sch).gds
	PYTHON_EXE=$(KLAYOUT_PYTHON) bash tests/xor/run_bad_input.sh $<

# missing inputs
$(HANDOFF_FLOW)/%:
	@echo "handoff: $@ is missing; build that level and revision first"; exit 1
$(HANDOFF_SIGNOFF)/%/report.json:
	@echo "handoff: $@ is missing; run signoff on signoff/$*.toml first"; exit 1
$(HANDOFF_CONFIG)/%.toml:
	@echo "handoff: $@ is missing; the revision has no sign-off configuration"; exit 1
