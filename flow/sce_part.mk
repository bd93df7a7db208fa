SCE_PART_THREADS ?= $(or $(THREADS),8)
SCE_PART_BUILD := build/sce_part
SCE_PART_PLACED := $(SCE_PART_BUILD)/results/3_place.odb
SCE_PART_NETLIST := $(SCE_PART_BUILD)/results/1_2_yosys.v

# The partition's sources are the design file's, without the behavioural SRAM model.
SCE_PART_RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/sce_part.json"))["files"] if not f.startswith("rtl/models/")))')
SCE_PART_LIB := $(SCE_PART_BUILD)/lib/fakeram7_128x64.lib
SCE_PART_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS, so the
# whole list is given on the command line.
SCE_PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Settings that the flow's results depend on. They are hashed with each
# stage's inputs; the thread count is not, since it changes no result.
SCE_PART_ORFS_ARGS = DESIGN_CONFIG=$(CURDIR)/flow/sce_part/config.mk \
	WORK_HOME=$(CURDIR)/$(SCE_PART_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(SCE_PART_BUILD)/results \
	LOG_DIR=$(CURDIR)/$(SCE_PART_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(SCE_PART_BUILD)/reports \
	OBJECTS_DIR=$(CURDIR)/$(SCE_PART_BUILD)/objects \
	SCE_PART_RTL='$(abspath $(SCE_PART_RTL))' \
	SCE_PART_LIB=$(CURDIR)/$(SCE_PART_LIB) \
	DONT_USE_CELLS='$(SCE_PART_DONT_USE)'

# ORFS runs inside the build folder, where its tools leave their scratch files.
SCE_PART_ORFS = cd $(SCE_PART_BUILD) && $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	$(SCE_PART_ORFS_ARGS) NUM_CORES=$(SCE_PART_THREADS)

# STAGE INPUTS
SCE_PART_SYNTH_INPUTS = $(SCE_PART_RTL) constraints/sce_part_func.sdc \
	flow/sce_part/config.mk $(SCE_PART_KIT_LIB) \
	flow/scripts/strip_liberty_power.tcl flow/scripts/checks.tcl flow/scripts/scan_chains.tcl \
	flow/scripts/scan_swap.tcl
SCE_PART_FLOORPLAN_INPUTS = flow/scripts/checks.tcl flow/scripts/floorplan.tcl \
	flow/scripts/pdn.tcl flow/scripts/pins.tcl
SCE_PART_PLACE_INPUTS = flow/scripts/checks.tcl flow/scripts/scan_chains.tcl flow/scripts/scan_stitch.tcl \
	flow/scripts/place_repair.tcl flow/scripts/place_report.tcl
SCE_PART_CTS_INPUTS = flow/scripts/checks.tcl flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl
SCE_PART_GRT_INPUTS = flow/scripts/checks.tcl flow/scripts/grt_report.tcl $(FLOW_HOME)/platforms/asap7/fastroute.tcl
SCE_PART_ROUTE_INPUTS = flow/sce_part/config.mk
SCE_PART_ECO_INPUTS = flow/scripts/checks.tcl flow/scripts/eco_rcx.tcl flow/scripts/eco.tcl constraints/sce_part_func.sdc \
	$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(FLOW_HOME)/platforms/asap7/fastroute.tcl
SCE_PART_FINAL_INPUTS = flow/sce_part/config.mk

# Every session checks the repository out afresh, so file dates mean nothing.
# A stage keeps the hash of its inputs' content, and of the stage before it,
# beside its results, and is rerun with every later stage when that changes.
# The build folder is hashed under its default name, so that a copy of the
# folder (SCE_PART_BUILD=build/NAME) keeps the stages that it holds.
# $(1) stage, $(2) stage before, $(3) inputs, $(4) result, $(5) ORFS steps,
# $(6) logs of steps that read the SDC, $(7) later stages, $(8) commands
# run before the ORFS steps
SCE_PART_HASHED_ARGS = $(subst =$(CURDIR)/$(SCE_PART_BUILD),=$(CURDIR)/build/sce_part,$(SCE_PART_ORFS_ARGS))

define sce_part_stage
	@set -e; mkdir -p $(SCE_PART_BUILD); \
	for file in $(3); do [ -f $$file ] || { echo "sce_part $(1): $$file is missing"; exit 1; }; done; \
	hash=$$( { cat $(if $(2),$(SCE_PART_BUILD)/$(2).hash) $(3); echo "$(FLOW_HOME) $(SCE_PART_HASHED_ARGS)"; \
		openroad -version; yosys -V; } | sha256sum | cut -c1-64 ); \
	if [ -f $(SCE_PART_BUILD)/results/$(4) ] && [ "$$hash" = "$$(cat $(SCE_PART_BUILD)/$(1).hash 2>/dev/null)" ]; then \
		echo "sce_part $(1): inputs unchanged, keeping $(SCE_PART_BUILD)/results/$(4)"; exit 0; fi; \
	rm -f $(SCE_PART_BUILD)/$(1).hash $(foreach later,$(7),$(SCE_PART_BUILD)/$(later).hash); \
	start=$$(date +%s); \
	$(if $(8),( $(8) ); )( $(SCE_PART_ORFS) $(5) ); \
	for log in $(6); do \
		if grep -H -E '\[WARNING STA-[0-9]+\] .* not found\.$$' $(SCE_PART_BUILD)/logs/$$log; then \
			echo "sce_part $(1): a constraint matches nothing"; exit 1; fi; \
	done; \
	echo "$$hash" > $(SCE_PART_BUILD)/$(1).hash; \
	echo "sce_part $(1): done in $$(( $$(date +%s) - start )) s"
endef

# STAGES
.PHONY: sce_part-synth sce_part-floorplan sce_part-place sce_part-cts sce_part-grt sce_part-route sce_part-eco sce_part-vt sce_part-final

sce_part-synth: $(SCE_PART_LIB)
	$(call sce_part_stage,synth,,$(SCE_PART_SYNTH_INPUTS),1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth,1_synth.log,floorplan place cts grt route eco vt final)

sce_part-floorplan: sce_part-synth
	$(call sce_part_stage,floorplan,synth,$(SCE_PART_FLOORPLAN_INPUTS),2_floorplan.odb,do-floorplan,,place cts grt route eco vt final)

sce_part-place: sce_part-floorplan
	$(call sce_part_stage,place,floorplan,$(SCE_PART_PLACE_INPUTS),3_place.odb,do-place,,cts grt route eco vt final)

# The tree's hook reads the constraints again, so its log is searched as well.
sce_part-cts: sce_part-place
	$(call sce_part_stage,cts,place,$(SCE_PART_CTS_INPUTS),4_cts.odb,do-cts,4_1_cts.log,grt route eco vt final)

# Global routing only. The router stops on any overflow.
sce_part-grt: sce_part-cts
	$(call sce_part_stage,grt,cts,$(SCE_PART_GRT_INPUTS),5_1_grt.odb,do-grt,5_1_grt.log,route eco vt final)

# Detailed routing and filler cells
sce_part-route: sce_part-grt
	$(call sce_part_stage,route,grt,$(SCE_PART_ROUTE_INPUTS),5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,,eco eco2 final)

# Timing and slew ECO on the routed database: repair on extracted parasitics,
# then legalization and routing of what changed. Extraction has a session of
# its own, because it rewrites the wires of the database that it runs on.
sce_part-eco: sce_part-route
	$(call sce_part_stage,eco,route,$(SCE_PART_ECO_INPUTS),5_4_eco.odb,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco SCE_ECO_INPUT=5_route SCE_ECO_SPEF=5_4_eco_routed.spef SCE_ECO_STEM=5_4_eco,5_4_eco.log,vt final,\
		$(SCE_PART_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_rcx.tcl RUN_LOG_NAME_STEM=5_4_eco_rcx)

# Setup paths left late by the ECO are met by swapping their cells to SLVT
# twins of the same footprint, so the ECO's wires stand.
SCE_PART_VT_INPUTS = flow/scripts/eco_vt.tcl
sce_part-vt: sce_part-eco
	$(call sce_part_stage,vt,eco,$(SCE_PART_VT_INPUTS),5_5_vt.odb,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_vt,5_5_vt.log,final)

# Final database, netlist, SPEF and GDS from the last ECO database. ORFS's own
# fill step only copies 5_route.odb on this platform, so the copy is made here.
sce_part-final: sce_part-vt
	$(call sce_part_stage,final,vt,$(SCE_PART_FINAL_INPUTS),6_final.gds,do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds,,,\
		cp $(SCE_PART_BUILD)/results/5_5_vt.odb $(SCE_PART_BUILD)/results/6_1_fill.odb)

# The copy takes a second, so it is remade on every run and replaced only when it differs.
.PHONY: $(SCE_PART_LIB)
$(SCE_PART_LIB):
	@mkdir -p $(dir $@)
	@tclsh flow/scripts/strip_liberty_power.tcl $(SCE_PART_KIT_LIB) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# FLOORPLAN CHECK
# OpenROAD takes no script arguments, so the check reads its inputs from the environment.
SCE_PART_CHECK = openroad -no_init -no_splash -exit -threads $(SCE_PART_THREADS) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-cases sce_part-check-floorplan sce_part-check-floorplan-cases

check-floorplan: sce_part-check-floorplan
check-floorplan-cases: sce_part-check-floorplan-cases

sce_part-check-floorplan: sce_part-place
	FLOORPLAN_DB=$(SCE_PART_PLACED) FLOORPLAN_SETTINGS=flow/sce_part/config.mk $(SCE_PART_CHECK)

# Each case plants one fault, as a database edit (.tcl) or a settings override
# (.mk), and names the check that must fail on it. The target fails when the
# check passes a case, or fails it for another reason.
sce_part-check-floorplan-cases: sce_part-place
	@set -e; mkdir -p $(SCE_PART_BUILD)/cases; \
	for file in tests/cases/floorplan_*; do \
		expected=$$(sed -n 's/^# fails: //p' $$file); \
		log=$(SCE_PART_BUILD)/cases/$$(basename $$file).log; \
		if [ -z "$$expected" ]; then echo "$$file: no '# fails:' line"; exit 1; fi; \
		settings=flow/sce_part/config.mk; fault=; \
		case $$file in *.tcl) fault=$$file;; *.mk) settings="$$settings $$file";; esac; \
		if FLOORPLAN_DB=$(SCE_PART_PLACED) FLOORPLAN_SETTINGS="$$settings" FLOORPLAN_FAULT="$$fault" \
			$(SCE_PART_CHECK) > $$log 2>&1; then \
			echo "$$file: the check passed it"; exit 1; fi; \
		if ! grep -q "^FAIL $$expected:" $$log; then \
			echo "$$file: failed without 'FAIL $$expected', see $$log"; exit 1; fi; \
		echo "$$file: $$(grep -m1 "^FAIL $$expected:" $$log)"; \
	done

# LAYOUT PICTURE
# Drawn by the top's picture script, which reads any placed database.
.PHONY: sce_part-place-image
sce_part-place-image: sce_part-place
	RESULTS_DIR=$(CURDIR)/$(SCE_PART_BUILD)/results SCE_IMAGE_SVG=$(CURDIR)/$(SCE_PART_BUILD)/reports/3_place.svg \
	  openroad -no_init -no_splash -exit flow/scripts/sce_place_image.tcl
	convert $(SCE_PART_BUILD)/reports/3_place.svg $(SCE_PART_BUILD)/reports/3_place.png

# Routed picture for the run records: M3 and M4 from the GDS
.PHONY: sce_part-route-image
sce_part-route-image: sce_part-final
	$(PYTHON_EXE) flow/scripts/layout_image.py $(SCE_PART_BUILD)/results/6_final.gds runs/sce_part_routed.png 400
