# Revision B: the frozen RTL, model and testbench with the patches of eco/ applied to a copy

REVISION_B := build/revision_b
SIGNOFF_JOBS ?= 4

revision_b_patches := $(sort $(wildcard eco/rtl/*.patch)) $(sort $(wildcard eco/model/*.patch)) \
  $(sort $(wildcard eco/tb/*.patch))
revision_b_inputs := $(sort $(wildcard rtl/*/* model/* tb/*)) design.json designs/rsv_slc.json designs/rsv_sch.json \
  $(revision_b_patches) eco/tb/revision_b_design.py mk/revision_b.mk
revision_b_results = build/flow/$(1)/results/asap7/$(1)/revb

.PHONY: revision-b-sources revision-b-model-check revision-b-bench revision-b-reject-a

# The copy is made again only when the content or the list of its inputs
# changes. Patches must apply without fuzz, because the frozen files never
# move.
revision-b-sources: $(REVISION_B)/sources.md5

$(REVISION_B)/sources.md5: FORCE
	@mkdir -p $(@D)
	@{ echo $(revision_b_inputs); cat $(revision_b_inputs); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -f $@; \
	  rm -rf $(REVISION_B)/rtl $(REVISION_B)/model $(REVISION_B)/tb $(REVISION_B)/designs; \
	  cp -r rtl model tb $(REVISION_B)/ || exit 1; \
	  for patch in $(revision_b_patches); do \
	    echo "revision B: $$patch"; \
	    patch -d $(REVISION_B) -p1 -s --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	  done; \
	  mkdir -p $(REVISION_B)/designs; \
	  for level in rsv_slc rsv_sch; do \
	    python3 eco/tb/revision_b_design.py --root $(REVISION_B) designs/$$level.json $(REVISION_B)/designs/$$level.json || exit 1; \
	  done; \
	  python3 eco/tb/revision_b_design.py --root $(REVISION_B) design.json $(REVISION_B)/designs/rsv_top.json || exit 1; \
	  mv $@.new $@; \
	fi

# model check against vectors computed with exact fractions, and against the
# committed revision A vectors with the model switched back to truncation
revision-b-model-check: revision-b-sources
	python3 $(REVISION_B)/model/resolve_vectors.py --count 2000 $(REVISION_B)/resolve_vectors.hex
	verilator --binary -j 2 -Wno-fatal --top-module rsv_model_check -Mdir $(REVISION_B)/model_check \
	  $(REVISION_B)/model/rsv_model_pkg.sv $(REVISION_B)/model/rsv_model_check.sv > $(REVISION_B)/model_check.log 2>&1
	$(REVISION_B)/model_check/Vrsv_model_check +vectors=$(REVISION_B)/resolve_vectors.hex
	$(REVISION_B)/model_check/Vrsv_model_check +vectors=tests/cases/resolve_vectors.hex +revision=a

# bench, mutants and coverage through sign-off, as CI runs them for revision A
revision-b-bench-%: revision-b-sources
	signoff run signoff/$*_b.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(REVISION_B)/bench-$*
revision-b-mutants-%: revision-b-sources
	signoff run signoff/$*_b.toml --only mutants -j $(SIGNOFF_JOBS) --out $(REVISION_B)/mutants-$*
revision-b-coverage-%: revision-b-sources
	signoff run signoff/$*_b.toml --only coverage -j $(SIGNOFF_JOBS) --out $(REVISION_B)/coverage-$*
revision-b-bench: revision-b-bench-rsv_slc revision-b-bench-rsv_sch revision-b-bench-rsv_top

# Revision B's bench on the frozen RTL must fail the spacing and alpha runs,
# and pass every run with +revision=a.
revision-b-reject-a: revision-b-sources
	bash tests/revision_b/bench_on_revision_a.sh

# Synthesis of the patched partition RTL with the flow's own settings, for
# sign-off's equivalence check of the respun netlist. The top's own RTL does
# not change, so its revision A netlist serves both revisions.
revision_b_rtl = $(addprefix $(CURDIR)/$(REVISION_B)/,rtl/common/rsv_pkg.sv rtl/common/rsv_clock_gate.sv \
  $(if $(filter rsv_slc,$(1)),rtl/common/rsv_bank_ram.sv) $(sort $(wildcard rtl/$(patsubst rsv_%,%,$(1))/*.sv)))

revision-b-synth-rsv_slc revision-b-synth-rsv_sch: revision-b-synth-%: revision-b-sources
	$(call orfs,$*) FLOW_VARIANT=revb VERILOG_FILES='$(call revision_b_rtl,$*)' synth

# Views of the respun partitions for the top's revision B sign-off, each
# corner in a session of its own as for revision A
REVISION_B_VIEW_DIR := build/flow/views_revb

$(REVISION_B_VIEW_DIR)/%.md5: $(VIEW_SCRIPTS) constraints/%.sdc
	@mkdir -p $(@D)
	@cat $^ | md5sum > $@.new
	@if ! cmp -s $@.new $@; then mv $@.new $@; else rm $@.new; fi

$(REVISION_B_VIEW_DIR)/%_slow.lib: $(REVISION_B_VIEW_DIR)/%.md5 $$(call revision_b_results,$$*)/6_final.odb
	$(call write_view,$*,$(call revision_b_results,$*)/6_final.odb,$(REVISION_B_VIEW_DIR),slow) FLOW_VARIANT=revb
$(REVISION_B_VIEW_DIR)/%_fast.lib: $(REVISION_B_VIEW_DIR)/%.md5 $$(call revision_b_results,$$*)/6_final.odb
	$(call write_view,$*,$(call revision_b_results,$*)/6_final.odb,$(REVISION_B_VIEW_DIR),fast) FLOW_VARIANT=revb
$(REVISION_B_VIEW_DIR)/%_typical.lib: $(REVISION_B_VIEW_DIR)/%.md5 $$(call revision_b_results,$$*)/6_final.odb
	$(call write_view,$*,$(call revision_b_results,$*)/6_final.odb,$(REVISION_B_VIEW_DIR),typical) FLOW_VARIANT=revb
$(REVISION_B_VIEW_DIR)/%.lef: $(REVISION_B_VIEW_DIR)/%_slow.lib
	@test -f $@ || { echo "$@ is missing: remove $< and make it again"; exit 1; }
revision-b-views-%: $(REVISION_B_VIEW_DIR)/%.lef $(REVISION_B_VIEW_DIR)/%_slow.lib $(REVISION_B_VIEW_DIR)/%_fast.lib \
  $(REVISION_B_VIEW_DIR)/%_typical.lib ;

# Whole sign-off of revision B. The respun databases come from the respin,
# and the top's levels check needs both partitions' revision B runs first.
# make signoff runs those in an earlier phase and empties
# REVISION_B_PARTITION_SIGNOFF for the top's, so that each runs once.
REVISION_B_PARTITION_SIGNOFF ?= revision-b-signoff-rsv_slc revision-b-signoff-rsv_sch
revision-b-signoff-rsv_slc revision-b-signoff-rsv_sch: revision-b-signoff-%: revision-b-sources revision-b-synth-% \
  $$(call revision_b_results,$$*)/6_final.odb
	signoff run signoff/$*_b.toml $(SIGNOFF_RECORD)
revision-b-signoff-rsv_top: revision-b-sources revision-b-views-rsv_slc revision-b-views-rsv_sch \
  $(REVISION_B_PARTITION_SIGNOFF) $(call revision_b_results,rsv_top)/6_final.odb
	signoff run signoff/rsv_top_b.toml $(SIGNOFF_RECORD)

# scan shift through every chain of revision B, the top's with the respun
# partitions' netlists
.PHONY: revision-b-checks revision-b-scan-rsv_slc revision-b-scan-rsv_sch revision-b-scan-rsv_top
revision-b-scan-rsv_slc revision-b-scan-rsv_sch: revision-b-scan-%: $$(call revision_b_results,$$*)/6_final.odb
	SIM_DIR=$(CURDIR)/build/sims/scan/$*_b bash scripts/scan/scan_shift.sh $* $(call revision_b_results,$*)/6_final.v
revision-b-scan-rsv_top: $(foreach level,$(LEVELS),$(call revision_b_results,$(level))/6_final.odb)
	SIM_DIR=$(CURDIR)/build/sims/scan/rsv_top_b bash scripts/scan/scan_shift.sh rsv_top \
	  $(foreach level,$(LEVELS),$(call revision_b_results,$(level))/6_final.v)
revision-b-checks: revision-b-scan-rsv_slc revision-b-scan-rsv_sch revision-b-scan-rsv_top \
  revision-b-flat-timing revision-b-view-check
