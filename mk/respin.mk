# Revision B: metal-only respins of the routed partitions
#
# A respin reads its partition's routed revision A database and writes
# FLOW_VARIANT revb next to it. The RTL changes are the patches under
# eco/rtl/, applied to a copy of rtl/, so make still rebuilds revision A.
# The top's own layout does not change, and its revision B holds the
# respun partitions.

RESPIN_HOME ?= $(CURDIR)/build/flow
RESPIN_PATCHES ?= $(wildcard $(CURDIR)/eco/rtl/*.patch)
RESPIN_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

respin_work = $(RESPIN_HOME)/$(1)/respin
respin_base = $(RESPIN_HOME)/$(1)/results/asap7/$(1)/base
respin_results = $(RESPIN_HOME)/$(1)/results/asap7/$(1)/revb
respin_reports = $(RESPIN_HOME)/$(1)/reports/asap7/$(1)/revb
respin_logs = $(RESPIN_HOME)/$(1)/logs/asap7/$(1)/revb
respin_orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(RESPIN_HOME)/$(1) \
  NUM_CORES=$(or $(THREADS_$(1)),$(NUM_CORES)) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=revb

# The kit's clock gate and the SRAM are black boxes in the cone netlists.
# The patch is mapped with the slow corner's views of the spare types.
respin_blackboxes = $(RESPIN_LIBERTY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(if $(filter rsv_slc,$(1)),$(RESPIN_LIBERTY)/fakeregfile_128x64.lib)
respin_cell_libs = $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(RESPIN_LIBERTY)/asap7sc7p5t_$(group)_LVT_SS_*))

# registers around each change, for the spare and timing reports
respin_unit_rsv_sch := u_pick.*
respin_unit_rsv_slc := u_resolve.u_unorm.*

.PHONY: respin respin-rsv_slc respin-rsv_sch respin-rsv_top respin-timing-rsv_slc respin-timing-rsv_sch
respin: respin-rsv_slc respin-rsv_sch
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) respin-rsv_top

respin-rsv_slc respin-rsv_sch: respin-%:
	@test -s $(call respin_base,$*)/6_final.odb || { echo "FAIL respin $*: no routed revision A database in $(call respin_base,$*)"; exit 1; }
	@test -n "$(RESPIN_PATCHES)" || { echo "FAIL respin $*: no RTL patch under eco/rtl"; exit 1; }
	rm -rf $(call respin_work,$*)
	rm -f $(call respin_results,$*)/5_route.* $(call respin_results,$*)/6_*
	mkdir -p $(call respin_work,$*)
	cp -r rtl $(call respin_work,$*)/rtl
	for change in $(RESPIN_PATCHES); do patch -s -p1 --fuzz=0 -d $(call respin_work,$*) < $$change || exit 1; done

	# cone netlists of both revisions and the patch between them
	files=$$($(call respin_orfs,$*) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p'); \
	test -n "$$files" || { echo "FAIL respin $*: no VERILOG_FILES"; exit 1; }; \
	RSV_ECO_TOP=$* RSV_ECO_BLACKBOX_LIBS="$(call respin_blackboxes,$*)" RSV_ECO_FILES="$$files" \
	  RSV_ECO_JSON=$(call respin_work,$*)/cones_a.json \
	  yosys -q -c eco/flow/cones.tcl -l $(call respin_work,$*)/cones_a.log && \
	RSV_ECO_TOP=$* RSV_ECO_BLACKBOX_LIBS="$(call respin_blackboxes,$*)" \
	  RSV_ECO_FILES="$$(echo $$files | sed 's|$(CURDIR)/rtl/|$(call respin_work,$*)/rtl/|g')" \
	  RSV_ECO_JSON=$(call respin_work,$*)/cones_b.json \
	  yosys -q -c eco/flow/cones.tcl -l $(call respin_work,$*)/cones_b.log
	python3 eco/flow/patch_cones.py --top $* --base $(call respin_work,$*)/cones_a.json \
	  --patched $(call respin_work,$*)/cones_b.json --verilog $(call respin_work,$*)/patch.v \
	  --anchors $(call respin_work,$*)/anchors.txt | tee $(call respin_work,$*)/patch.log

	# patch on the spare types, then into the database
	RSV_ECO_BASE_ODB=$(call respin_base,$*)/6_final.odb RSV_ECO_SPARE_TYPES=$(call respin_work,$*)/spare_types.txt \
	  $(call respin_orfs,$*) run RUN_SCRIPT=$(CURDIR)/eco/flow/spare_types.tcl RUN_LOG_NAME_STEM=5_4_spare_types
	RSV_ECO_BASE_ODB=$(call respin_base,$*)/6_final.odb RSV_ECO_ANCHORS=$(call respin_work,$*)/anchors.txt \
	  RSV_ECO_UNIT='$(respin_unit_$*)' RSV_ECO_REACH=$(call respin_work,$*)/spare_reach.txt \
	  $(call respin_orfs,$*) run RUN_SCRIPT=$(CURDIR)/eco/flow/spare_reach.tcl RUN_LOG_NAME_STEM=5_4_spare_reach
	RSV_ECO_PATCH=$(call respin_work,$*)/patch.v RSV_ECO_MAPPED=$(call respin_work,$*)/patch_mapped.v \
	  RSV_ECO_SPARE_TYPES=$(call respin_work,$*)/spare_types.txt RSV_ECO_LIBS="$(call respin_cell_libs,$*)" \
	  yosys -q -c eco/flow/map_spares.tcl -l $(call respin_work,$*)/map_spares.log

	# netlist edits on the base database, then the changed nets routed alone
	RSV_ECO_BASE_ODB=$(call respin_base,$*)/6_final.odb RSV_ECO_BASE_SDC=$(call respin_base,$*)/6_final.sdc \
	  RSV_ECO_ANCHORS=$(call respin_work,$*)/anchors.txt RSV_ECO_MAPPED=$(call respin_work,$*)/patch_mapped.v \
	  RSV_ECO_TOUCHED=$(call respin_work,$*)/touched_nets.txt RSV_ECO_EDITED_ODB=$(call respin_work,$*)/edited.odb \
	  $(call respin_orfs,$*) run RUN_SCRIPT=$(CURDIR)/eco/flow/respin.tcl RUN_LOG_NAME_STEM=5_5_respin
	# The router keeps no corner or end-of-line spacing to the shapes of
	# special nets, which is how the other nets are held, so the check finds
	# such misses once every net is plain again. Each later attempt holds
	# every net that came out clean and routes again both nets of each miss,
	# and the nets of any violation that the router left.
	cp $(call respin_work,$*)/touched_nets.txt $(call respin_work,$*)/route_1.txt
	cp $(call respin_work,$*)/touched_nets.txt $(call respin_work,$*)/rerouted.txt
	start=$(call respin_work,$*)/edited.odb; \
	for attempt in 1 2 3 4 5 6 7 8 9 10; do \
	  openroad -python -no_splash -exit eco/flow/hold_nets.py hold --odb $$start \
	    --route $(call respin_work,$*)/route_$$attempt.txt --held $(call respin_work,$*)/held_nets.txt \
	    --out $(call respin_work,$*)/held.odb || exit 1; \
	  openroad -python -no_splash -exit eco/flow/pin_access.py --odb $(call respin_work,$*)/held.odb \
	    --base $(call respin_base,$*)/6_final.odb --route $(call respin_work,$*)/route_$$attempt.txt \
	    --changed $(call respin_work,$*)/touched_nets.txt --out $(call respin_work,$*)/held_access.odb \
	    --report $(call respin_work,$*)/pin_access_$$attempt.txt || exit 1; \
	  RSV_ECO_HELD_ODB=$(call respin_work,$*)/held_access.odb RSV_ECO_ROUTED_ODB=$(call respin_work,$*)/routed.odb \
	    $(call respin_orfs,$*) run RUN_SCRIPT=$(CURDIR)/eco/flow/route_patch.tcl RUN_LOG_NAME_STEM=5_6_route_patch_$$attempt || exit 1; \
	  openroad -python -no_splash -exit eco/flow/hold_nets.py release --odb $(call respin_work,$*)/routed.odb \
	    --held $(call respin_work,$*)/held_nets.txt --out $(call respin_work,$*)/attempt_$$attempt.odb || exit 1; \
	  openroad -python -no_splash -exit eco/flow/via_check.py $(call respin_base,$*)/6_final.odb \
	    $(call respin_work,$*)/attempt_$$attempt.odb --report $(call respin_reports,$*)/respin_vias.txt || exit 1; \
	  RSV_ECO_CHECK_ODB=$(call respin_work,$*)/attempt_$$attempt.odb RSV_ECO_TOUCHED=$(call respin_work,$*)/rerouted.txt \
	    RSV_ECO_NEXT=$(call respin_work,$*)/route_$$((attempt + 1)).txt \
	    $(call respin_orfs,$*) run RUN_SCRIPT=$(CURDIR)/eco/flow/respin_check.tcl RUN_LOG_NAME_STEM=5_7_respin_check_$$attempt \
	    && { cp $(call respin_work,$*)/attempt_$$attempt.odb $(call respin_results,$*)/5_route.odb; break; }; \
	  test -s $(call respin_work,$*)/route_$$((attempt + 1)).txt && test $$attempt -lt 10 || exit 1; \
	  sort -u -o $(call respin_work,$*)/rerouted.txt $(call respin_work,$*)/rerouted.txt $(call respin_work,$*)/route_$$((attempt + 1)).txt; \
	  start=$(call respin_work,$*)/attempt_$$attempt.odb; \
	done
	cp $(call respin_base,$*)/6_final.sdc $(call respin_results,$*)/5_route.sdc

	# the flow's own finishing steps on the respun routing
	$(call respin_orfs,$*) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) respin-timing-$*

# The respun databases, for make signoff: each partition's after its
# revision A flow and its revision B synthesis, which work in the same
# folders and so run one at a time; the top's after its own flow and the
# respun partitions' views.
respin_again = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
$(call revision_b_results,rsv_slc)/6_final.odb: | finish-rsv_slc revision-b-synth-rsv_slc
	$(respin_again) respin-rsv_slc
$(call revision_b_results,rsv_sch)/6_final.odb: | finish-rsv_sch revision-b-synth-rsv_sch
	$(respin_again) respin-rsv_sch
$(call revision_b_results,rsv_top)/6_final.odb: | finish-rsv_top revision-b-views-rsv_slc revision-b-views-rsv_sch
	$(respin_again) respin-rsv_top

# setup and hold at the changed logic in both revisions, a corner a session
respin-timing-rsv_slc respin-timing-rsv_sch: respin-timing-%:
	for revision in base revb; do for corner in slow fast; do \
	  RSV_ECO_ODB=$(RESPIN_HOME)/$*/results/asap7/$*/$$revision/6_final.odb \
	  RSV_ECO_SPEF=$(RESPIN_HOME)/$*/results/asap7/$*/$$revision/6_final.spef \
	  RSV_ECO_SDC=$(CURDIR)/constraints/$*.sdc RSV_ECO_ANCHORS=$(call respin_work,$*)/anchors.txt \
	  RSV_ECO_UNIT='$(respin_unit_$*)' RSV_ECO_CORNER=$$corner \
	  RSV_ECO_TIMING=$(call respin_work,$*)/timing_$${revision}_$$corner.txt \
	  $(call respin_orfs,$*) run RUN_SCRIPT=$(CURDIR)/eco/flow/respin_timing.tcl \
	    RUN_LOG_NAME_STEM=respin_timing_$${revision}_$$corner || exit 1; \
	done; done
	cat $(call respin_work,$*)/timing_*.txt

# The top's revision B database is revision A's routed DEF read onto the
# respun partitions' abstracts (eco/flow/top_revb.tcl), and its GDS is
# streamed again with the respun partitions' GDS in place of revision A's.
respin-rsv_top: revision-b-views-rsv_slc revision-b-views-rsv_sch
	@test -s $(call respin_base,rsv_top)/6_final.odb || { echo "FAIL respin rsv_top: no routed revision A database in $(call respin_base,rsv_top)"; exit 1; }
	@for level in rsv_slc rsv_sch; do \
	  test -s $(call respin_results,$$level)/6_final.gds || { echo "FAIL respin rsv_top: no respun GDS of $$level"; exit 1; }; \
	done
	mkdir -p $(call respin_results,rsv_top) $(call respin_logs,rsv_top)
	for file in 6_final.def 6_final.v 6_final.spef 6_final.sdc; do \
	  cp $(call respin_base,rsv_top)/$$file $(call respin_results,rsv_top)/$$file || exit 1; \
	done
	rm -f $(call respin_results,rsv_top)/6_final.odb
	RSV_TOP_BASE_DEF=$(call respin_base,rsv_top)/6_final.def \
	  RSV_TOP_REVB_ODB=$(call respin_results,rsv_top)/6_final.odb \
	  $(call respin_orfs,rsv_top) VIEW_DIR=$(CURDIR)/$(REVISION_B_VIEW_DIR) \
	  run RUN_SCRIPT=$(CURDIR)/eco/flow/top_revb.tcl RUN_LOG_NAME_STEM=6_revb_database
	$(call respin_orfs,rsv_top) VIEW_DIR=$(CURDIR)/$(REVISION_B_VIEW_DIR) \
	  ADDITIONAL_GDS='$(foreach level,rsv_slc rsv_sch,$(call respin_results,$(level))/6_final.gds)' do-gds
