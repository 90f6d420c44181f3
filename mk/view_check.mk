# Boundary slack through the Liberty views against flat timing, and flat timing of revision B

VIEW_CHECK_DIR := build/view_check
revision_b_flat_files = $(call revision_b_results,$(1))/6_final.v $(call revision_b_results,$(1))/6_final.spef

.PHONY: view-check view-check-bad-input revision-b-flat-timing revision-b-view-check

# The view check reuses the sessions of flat timing in the same folder when
# they are of the same netlists, SPEFs and SDC, and runs them itself when not.
view-check: $$(final_odbs) $$(foreach level,$$(PARTITIONS),$$(VIEW_DIR)/$$(level)_slow.lib $$(VIEW_DIR)/$$(level)_fast.lib) \
  $$(HANDOFF_DIR)/revA/rsv_top/rsv_top_slow.lib $$(HANDOFF_DIR)/revA/rsv_top/rsv_top_fast.lib
	bash scripts/view_check/run_view_check.sh --top $(call flat_files,rsv_top) \
	  --partition rsv_slc $(call flat_files,rsv_slc) --partition rsv_sch $(call flat_files,rsv_sch) \
	  --views $(VIEW_DIR) --engine-views $(HANDOFF_DIR)/revA/rsv_top --flat build/flat/run \
	  --out $(VIEW_CHECK_DIR)/revA --summary runs/view_check_revA.txt

view-check-bad-input: $$(final_odbs) $$(VIEW_DIR)/rsv_slc_slow.lib $$(VIEW_DIR)/rsv_sch_slow.lib \
  $$(HANDOFF_DIR)/revA/rsv_top/rsv_top_slow.lib
	VIEWS=$(VIEW_DIR) ENGINE_VIEWS=$(HANDOFF_DIR)/revA/rsv_top FLAT=build/flat/run OUT=$(VIEW_CHECK_DIR)/bad_input \
	  bash tests/view_check/run_bad_input.sh

# revision B, with the respun partitions' netlists and SPEF
revision-b-flat-timing: $$(foreach level,$$(LEVELS),$$(call revision_b_results,$$(level))/6_final.odb)
	bash scripts/flat_timing/run_flat_timing.sh --top $(call revision_b_flat_files,rsv_top) \
	  --partition rsv_slc $(call revision_b_flat_files,rsv_slc) --partition rsv_sch $(call revision_b_flat_files,rsv_sch) \
	  --out build/flat/revb

revision-b-view-check: $$(foreach level,$$(LEVELS),$$(call revision_b_results,$$(level))/6_final.odb) \
  $$(foreach level,$$(PARTITIONS),$$(REVISION_B_VIEW_DIR)/$$(level)_slow.lib $$(REVISION_B_VIEW_DIR)/$$(level)_fast.lib) \
  $$(HANDOFF_DIR)/revB/rsv_top/rsv_top_slow.lib $$(HANDOFF_DIR)/revB/rsv_top/rsv_top_fast.lib
	bash scripts/view_check/run_view_check.sh --top $(call revision_b_flat_files,rsv_top) \
	  --partition rsv_slc $(call revision_b_flat_files,rsv_slc) --partition rsv_sch $(call revision_b_flat_files,rsv_sch) \
	  --views $(REVISION_B_VIEW_DIR) --engine-views $(HANDOFF_DIR)/revB/rsv_top --flat build/flat/revb \
	  --out $(VIEW_CHECK_DIR)/revB --summary runs/view_check_revB.txt
