SCE_BUILD := build/sce
SCE_RTL ?= $(shell python3 flow/scripts/sce_rtl_files.py sce sce_part)
SCE_SYNTH := $(SCE_BUILD)/results/1_2_yosys.v
SCE_PLACED := $(SCE_BUILD)/results/3_place.odb
SCE_EBUF_LIB := $(SCE_BUILD)/lib/fakeram_256x64.lib
SCE_EBUF_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# Views of the routed partition. A delivered set of views may be named instead,
# and is then used as it is.
SCE_PART_ABSTRACT := build/sce_part/abstract
SCE_PART_VIEWS ?= $(SCE_PART_ABSTRACT)
SCE_PART_VIEW_DB ?= build/sce_part/results/6_final.odb

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so the
# whole list is given on the command line.
SCE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SCE_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/sce/config.mk \
	WORK_HOME=$(CURDIR)/$(SCE_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(SCE_BUILD)/results \
	LOG_DIR=$(CURDIR)/$(SCE_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(SCE_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(SCE_BUILD)/objects \
	NUM_CORES=$(THREADS) \
	SCE_RTL='$(abspath $(SCE_RTL))' \
	SCE_PART_VIEWS=$(abspath $(SCE_PART_VIEWS)) \
	SCE_EBUF_LIB=$(CURDIR)/$(SCE_EBUF_LIB) \
	DONT_USE_CELLS='$(SCE_DONT_USE)'

# STAGE INPUTS
SCE_VIEW_FILES = $(addprefix $(SCE_PART_VIEWS)/,sce_part.lef sce_part_slow.lib sce_part_typ.lib sce_part_fast.lib)
SCE_SYNTH_INPUTS = $(SCE_RTL) $(SCE_VIEW_FILES) $(SCE_EBUF_KIT_LIB) \
	constraints/sce_func.sdc constraints/sce_shift.sdc flow/sce.mk flow/sce/config.mk \
	flow/scripts/sce_rtl_files.py flow/scripts/strip_liberty_power.tcl flow/scripts/sce_synth_keep.tcl flow/scripts/sce_scan_swap.tcl \
	flow/scripts/sce_check_sdc.tcl
SCE_FLOORPLAN_INPUTS = flow/scripts/sce_outline.tcl flow/scripts/sce_pins.tcl flow/scripts/sce_macros.tcl \
	flow/scripts/sce_macro_check.tcl flow/scripts/sce_tie_cells.tcl flow/scripts/sce_pdn.tcl \
	flow/scripts/sce_grid_check.tcl flow/scripts/sce_supply_check.tcl
SCE_PLACE_INPUTS = flow/scripts/sce_guides.tcl flow/scripts/sce_scan_stitch.tcl flow/scripts/sce_port_buffers.tcl flow/scripts/sce_place_check.tcl \
	flow/scripts/sce_place_repair.tcl flow/scripts/sce_place_report.tcl

# One check of the constraints of each mode on a database, in a session of its own
sce_check_modes = for mode in func shift; do \
	$(SCE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/sce_check_sdc.tcl \
		RUN_LOG_NAME_STEM=$(1)_check_$$mode SCE_CHECK_DB=$(1).odb SCE_CHECK_MODE=$$mode $(2) || exit 1; done

# $(1) stage, $(2) previous stage or empty, $(3) inputs, $(4) result, $(5) commands, $(6) later stages
define sce_stage
	@set -e; mkdir -p $(SCE_BUILD); \
	hash=$$( { cat $(if $(2),$(SCE_BUILD)/$(2).hash) $(3); openroad -version; yosys -V; } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(SCE_BUILD)/$(1).hash 2>/dev/null)" ]; then \
		echo "sce $(1): inputs unchanged, kept $(4)"; exit 0; fi; \
	rm -f $(SCE_BUILD)/$(1).hash $(foreach later,$(6),$(SCE_BUILD)/$(later).hash); \
	start=$$(date +%s); \
	if ! ( $(5) ); then echo "sce $(1): failed"; exit 1; fi; \
	echo "$$hash" > $(SCE_BUILD)/$(1).hash; \
	echo "sce $(1): done in $$(( $$(date +%s) - start )) s"
endef

# STAGES
.PHONY: sce-part-abstract sce-synth sce-floorplan sce-place

# Each corner's timing view in a session of its own, from the partition's
# routed database and configuration, after a session that measures its
# derated setup and hold arcs.
SCE_PART_ABSTRACT_RUN = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/sce_part/config.mk \
	RESULTS_DIR=$(CURDIR)/$(dir $(SCE_PART_VIEW_DB)) \
	LOG_DIR=$(CURDIR)/$(SCE_PART_ABSTRACT) \
	REPORTS_DIR=$(CURDIR)/$(SCE_PART_ABSTRACT) \
	OBJECTS_DIR=$(CURDIR)/$(SCE_PART_ABSTRACT) \
	NUM_CORES=$(THREADS) \
	SCE_PART_LIB=$(CURDIR)/$(SCE_PART_LIB) \
	'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	SCE_PART_ODB=$(abspath $(SCE_PART_VIEW_DB)) \
	SCE_VIEWS_SDC=$(CURDIR)/$(SCE_PART_ABSTRACT)/views.sdc \
	SCE_VIEWS_DIR=$(CURDIR)/$(SCE_PART_ABSTRACT) \
	run RUN_SCRIPT=$(CURDIR)/flow/scripts/sce_part_abstract.tcl

# New views outdate the top's stages only where the top is built on them. With
# the committed views, as in make signoff, the top's flow runs beside the
# partition and keeps its stages.
SCE_ABSTRACT_LATER = $(if $(filter $(SCE_PART_ABSTRACT),$(SCE_PART_VIEWS)),synth floorplan place)

sce-part-abstract: $(if $(findstring 3_place,$(SCE_PART_VIEW_DB)),sce_part-place,sce_part-final)
	$(call sce_stage,abstract,,$(SCE_PART_VIEW_DB) $(basename $(SCE_PART_VIEW_DB)).spef constraints/sce_part_func.sdc flow/sce_part/config.mk \
		flow/scripts/sce_part_abstract.tcl flow/scripts/view_check_arcs.tcl,$(SCE_PART_ABSTRACT)/sce_part_fast.lib,\
		rm -rf $(SCE_PART_ABSTRACT) && mkdir -p $(SCE_PART_ABSTRACT) && \
		grep -v set_driving_cell constraints/sce_part_func.sdc > $(SCE_PART_ABSTRACT)/views.sdc && \
		for corner in slow typ fast; do for step in checks model; do \
			$(SCE_PART_ABSTRACT_RUN) CORNERS=$$corner SCE_VIEW_STEP=$$step RUN_LOG_NAME_STEM=$${corner}_$$step || exit 1; \
		done; done,$(SCE_ABSTRACT_LATER))

sce-synth: $(if $(filter $(SCE_PART_ABSTRACT),$(SCE_PART_VIEWS)),sce-part-abstract) $(SCE_EBUF_LIB)
	$(call sce_stage,synth,$(if $(filter $(SCE_PART_ABSTRACT),$(SCE_PART_VIEWS)),abstract),$(SCE_SYNTH_INPUTS),\
		$(SCE_BUILD)/results/1_synth.odb,\
		$(SCE_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
		$(call sce_check_modes,1_synth,SCE_CHECK_MATCH_ONLY=1),floorplan place cts grt route eco eco2 final)

sce-floorplan: sce-synth
	$(call sce_stage,floorplan,synth,$(SCE_FLOORPLAN_INPUTS),$(SCE_BUILD)/results/2_floorplan.odb,\
		$(SCE_ORFS) do-floorplan,place cts grt route eco eco2 final)

sce-place: sce-floorplan
	$(call sce_stage,place,floorplan,$(SCE_PLACE_INPUTS),$(SCE_PLACED),\
		$(SCE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
		$(call sce_check_modes,3_3_place_gp) && \
		$(SCE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,cts grt route eco eco2 final)

# The copy is small and always rebuilt, so it needs no hash of its own.
.PHONY: $(SCE_EBUF_LIB)
$(SCE_EBUF_LIB):
	@mkdir -p $(dir $@)
	tclsh flow/scripts/strip_liberty_power.tcl $(SCE_EBUF_KIT_LIB) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ROUTING TRIAL
# One elastic-buffer SRAM with every pin on a net, routed on the top's layers,
# turned as the strip would need it and upright for comparison.
.PHONY: sce-ebuf-trial
sce-ebuf-trial:
	@rm -rf $(SCE_BUILD)/ebuf_trial && mkdir -p $(SCE_BUILD)/ebuf_trial
	for orient in R90 MY; do \
		$(SCE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/sce_ebuf_trial.tcl RUN_LOG_NAME_STEM=ebuf_trial_$$orient \
			SCE_TRIAL_DIR=$(CURDIR)/$(SCE_BUILD)/ebuf_trial SCE_TRIAL_ORIENT=$$orient || exit 1; \
		case $$orient in R90|R270|MXR90|MYR90) \
			$(SCE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/sce_ebuf_access.py RUN_LOG_NAME_STEM=ebuf_access_$$orient \
				SCE_ACCESS_INPUT=$(CURDIR)/$(SCE_BUILD)/ebuf_trial/placed_$$orient.odb \
				SCE_ACCESS_OUTPUT=$(CURDIR)/$(SCE_BUILD)/ebuf_trial/access_$$orient.odb || exit 1;; \
		esac; \
		$(SCE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/sce_ebuf_trial_route.tcl RUN_LOG_NAME_STEM=ebuf_route_$$orient \
			SCE_TRIAL_DIR=$(CURDIR)/$(SCE_BUILD)/ebuf_trial SCE_TRIAL_ORIENT=$$orient || exit 1; done
	@cat $(SCE_BUILD)/ebuf_trial/result_*.txt

# Each case plants a fault in the turned trial's placement, and the access
# hook has to stop on it with the error named in the case.
.PHONY: sce-ebuf-access-cases
sce-ebuf-access-cases:
	@set -e; placed=$(SCE_BUILD)/ebuf_trial/placed_R90.odb; \
	if [ ! -f $$placed ]; then echo "$$placed: missing, run sce-ebuf-trial first"; exit 1; fi; \
	mkdir -p $(SCE_BUILD)/ebuf_trial/cases; \
	for file in tests/cases/ebuf_access_*; do \
		expected=$$(sed -n 's/^# fails: //p' $$file); \
		log=$(SCE_BUILD)/ebuf_trial/cases/$$(basename $$file).log; \
		if [ -z "$$expected" ]; then echo "$$file: no '# fails:' line"; exit 1; fi; \
		if SCE_ACCESS_FAULT=$(CURDIR)/$$file SCE_ACCESS_INPUT=$(CURDIR)/$$placed \
			SCE_ACCESS_OUTPUT=$(CURDIR)/$(SCE_BUILD)/ebuf_trial/cases/access.odb \
			openroad -exit -no_init -no_splash -threads $(THREADS) -python flow/scripts/sce_ebuf_access.py > $$log 2>&1; then \
			echo "$$file: the hook passed it"; exit 1; fi; \
		if ! grep -q "^\[ERROR $$expected\]" $$log; then \
			echo "$$file: failed without '$$expected', see $$log"; exit 1; fi; \
		echo "$$file: $$(grep -m1 "^\[ERROR $$expected\]" $$log)"; \
	done

# EARLY DROP
# Static IR of the placed top from its bumps, with the SRAMs and partitions
# at estimated power.
.PHONY: sce-ir-estimate
sce-ir-estimate: sce-place
	$(SCE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/sce_ir_estimate.tcl RUN_LOG_NAME_STEM=3_ir_estimate

# PICTURE
.PHONY: sce-place-image
sce-place-image: sce-place
	$(SCE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/sce_place_image.tcl RUN_LOG_NAME_STEM=3_place_image \
		SCE_IMAGE_SVG=$(CURDIR)/$(SCE_BUILD)/reports/3_place.svg
	convert $(SCE_BUILD)/reports/3_place.svg $(SCE_BUILD)/reports/3_place.png

# CLOCK TREE TO GDS
# Each stage keeps its database and the hash of its inputs, chained to the
# stage before, so a changed input reruns from its own stage onward.
SCE_PART_GDS ?= build/sce_part/results/6_final.gds
SCE_CTS_INPUTS = flow/scripts/sce_pre_cts.tcl flow/scripts/sce_post_cts.tcl flow/scripts/sce_cts_checks.tcl
SCE_GRT_INPUTS = flow/scripts/sce_grt_repair.tcl flow/scripts/sce_grt_report.tcl $(FLOW_HOME)/platforms/asap7/fastroute.tcl
SCE_ROUTE_INPUTS = $(FLOW_HOME)/scripts/detail_route.tcl $(FLOW_HOME)/scripts/fillcell.tcl
SCE_ECO_INPUTS = flow/scripts/eco_rcx.tcl flow/scripts/sce_eco.tcl flow/scripts/sce_cts_checks.tcl \
	$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(FLOW_HOME)/platforms/asap7/fastroute.tcl
SCE_FINAL_INPUTS = flow/scripts/sce_final_rc.tcl flow/scripts/sce_final_report.tcl $(SCE_PART_GDS)

# The tree's hook reads the constraints again, so its log must show no
# constraint that matches nothing.
sce_sdc_matched = ! grep -H -E '\[WARNING STA-[0-9]+\] .* not found\.$$' $(SCE_BUILD)/logs/$(1)

.PHONY: sce-cts sce-grt sce-route sce-eco sce-eco2 sce-final

sce-cts: sce-place
	$(call sce_stage,cts,place,$(SCE_CTS_INPUTS),$(SCE_BUILD)/results/4_cts.odb,\
		$(SCE_ORFS) do-cts && $(call sce_sdc_matched,4_1_cts.log),grt route eco eco2 final)

# Global routing stops on any overflow.
sce-grt: sce-cts
	$(call sce_stage,grt,cts,$(SCE_GRT_INPUTS),$(SCE_BUILD)/results/5_1_grt.odb,\
		$(SCE_ORFS) do-grt,route eco eco2 final)

sce-route: sce-grt
	$(call sce_stage,route,grt,$(SCE_ROUTE_INPUTS),$(SCE_BUILD)/results/5_route.odb,\
		$(SCE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,eco final)

# Timing and slew ECO on the routed database, as in the partition. Extraction
# has a session of its own, because it rewrites the wires of its database.
sce-eco: sce-route
	$(call sce_stage,eco,route,$(SCE_ECO_INPUTS),$(SCE_BUILD)/results/5_4_eco.odb,\
		$(SCE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_rcx.tcl RUN_LOG_NAME_STEM=5_4_eco_rcx && \
		$(SCE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/sce_eco.tcl RUN_LOG_NAME_STEM=5_4_eco SCE_ECO_ROUND=1 && \
		$(call sce_sdc_matched,5_4_eco.log),eco2 final)

# A second round on the first's database and extracted wires, for the few
# misses that the first round's full reroute leaves.
sce-eco2: sce-eco
	$(call sce_stage,eco2,eco,flow/scripts/sce_eco.tcl flow/scripts/sce_cts_checks.tcl,$(SCE_BUILD)/results/5_5_eco.odb,\
		$(SCE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/sce_eco.tcl RUN_LOG_NAME_STEM=5_5_eco SCE_ECO_ROUND=2 && \
		$(call sce_sdc_matched,5_5_eco.log),final)

# The partitions' GDS is merged into the top's. The SRAMs have none in the kit.
# ORFS's own fill step only copies 5_route.odb on this platform, so the ECO
# database is copied here.
sce-final: sce-eco2
	$(call sce_stage,final,eco2,$(SCE_FINAL_INPUTS),$(SCE_BUILD)/results/6_final.gds,\
		{ [ -z "$(SCE_PART_GDS)" ] || [ -f $(SCE_PART_GDS) ] || { echo "no partition GDS $(SCE_PART_GDS)"; exit 1; }; } && \
		rm -f $(SCE_BUILD)/results/6_final.gds $(SCE_BUILD)/results/6_1_merged.gds && \
		cp $(SCE_BUILD)/results/5_5_eco.odb $(SCE_BUILD)/results/6_1_fill.odb && \
		$(SCE_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed && \
		$(SCE_ORFS) ADDITIONAL_GDS=$(abspath $(SCE_PART_GDS)) do-gds,)

# TREE CHECK CASES
# Each case plants one fault in the tree's database before the post-tree
# checks run, and names the message that must stop them.
.PHONY: sce-check-cts-cases
sce-check-cts-cases: sce-cts
	@set -e; mkdir -p $(SCE_BUILD)/cases; \
	for file in tests/cases/sce_cts_*.tcl; do \
		expected=$$(sed -n 's/^# fails: //p' $$file); \
		log=$(SCE_BUILD)/cases/$$(basename $$file .tcl); \
		if [ -z "$$expected" ]; then echo "$$file: no '# fails:' line"; exit 1; fi; \
		if $(SCE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/sce_cts_case.tcl LOG_DIR=$(CURDIR)/$(SCE_BUILD)/cases \
			RUN_LOG_NAME_STEM=$$(basename $$file .tcl) SCE_CASE=$(CURDIR)/$$file > /dev/null 2>&1; then \
			echo "$$file: the checks passed it"; exit 1; fi; \
		if ! grep -q "ERROR $$expected" $$log.log; then echo "$$file: failed without $$expected, see $$log.log"; exit 1; fi; \
		echo "$$file: $$(grep -m1 "ERROR $$expected" $$log.log)"; \
	done
