# HAND-OFF VIEWS
# The engine's views for chip integration, from the top's routed database,
# and the partition's views that the top was built with.
# Another database, or another set of partition views (SCE_PART_VIEWS), may be
# named on the command line and is then used as it is.
HANDOFF_BUILD := build/handoff
HANDOFF_DB ?= $(SCE_BUILD)/results/6_final.odb
HANDOFF_RESULTS = $(basename $(HANDOFF_DB))
HANDOFF_EBUF_LIB := $(HANDOFF_BUILD)/lib/fakeram_256x64.lib
HANDOFF_FLOW = $(if $(filter $(SCE_BUILD)/results/6_final.odb,$(HANDOFF_DB)),sce-final)

# Views small enough to keep in the repository, where sign-off holds them to
# the build: the engine's, and the partition's that the top is built with
HANDOFF_COMMITTED := sce.lef sce_slow.lib sce_typ.lib sce_fast.lib
HANDOFF_PART_COMMITTED := sce_part.lef sce_part_slow.lib sce_part_typ.lib sce_part_fast.lib
HANDOFF_VIEWS_DIR := views

# Each corner's timing model in a session of its own, after one that
# measures its derated setup and hold arcs, with the partitions timed by their
# own views at that corner. The flow's configuration has no
# typical corner, so its files are named here.
HANDOFF_VIEW_RUN = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/sce/config.mk \
	WORK_HOME=$(CURDIR)/$(HANDOFF_BUILD) \
	RESULTS_DIR=$(CURDIR)/$(HANDOFF_BUILD) \
	LOG_DIR=$(CURDIR)/$(HANDOFF_BUILD)/logs \
	REPORTS_DIR=$(CURDIR)/$(HANDOFF_BUILD)/logs \
	OBJECTS_DIR=$(CURDIR)/$(HANDOFF_BUILD)/objects \
	NUM_CORES=$(THREADS) \
	SCE_PART_VIEWS=$(abspath $(SCE_PART_VIEWS)) \
	SCE_EBUF_LIB=$(CURDIR)/$(HANDOFF_EBUF_LIB) \
	'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(SCE_EBUF_LIB) $$(SCE_PART_VIEWS)/sce_part_typ.lib' \
	SCE_HANDOFF_ODB=$(abspath $(HANDOFF_DB)) \
	SCE_VIEWS_SDC=$(CURDIR)/$(HANDOFF_BUILD)/views.sdc \
	SCE_VIEWS_DIR=$(CURDIR)/$(HANDOFF_BUILD) \
	run RUN_SCRIPT=$(CURDIR)/flow/scripts/sce_abstract.tcl

.PHONY: handoff handoff-views fab-latency fab-latency-cases fab-latency-libs

# ASAP7 has one set of extraction rules, so the routed SPEF serves every
# corner. The typical and fast names are links to the slow one.
handoff: $(HANDOFF_FLOW)
	@set -e; start=$$(date +%s); \
	for file in $(HANDOFF_RESULTS).odb $(HANDOFF_RESULTS).v $(HANDOFF_RESULTS).spef $(HANDOFF_RESULTS).gds \
		$(SCE_VIEW_FILES) constraints/sce_func.sdc constraints/sce_shift.sdc; do \
		[ -f $$file ] || { echo "handoff: no $$file"; exit 1; }; done; \
	rm -rf $(addprefix $(HANDOFF_BUILD)/,logs objects lib views.sdc sce.* sce_*) && mkdir -p $(HANDOFF_BUILD)/lib; \
	tclsh flow/scripts/strip_liberty_power.tcl $(SCE_EBUF_KIT_LIB) $(HANDOFF_EBUF_LIB); \
	grep -v set_driving_cell constraints/sce_func.sdc > $(HANDOFF_BUILD)/views.sdc; \
	for corner in slow typ fast; do for step in checks model; do \
		$(HANDOFF_VIEW_RUN) CORNERS=$$corner SCE_VIEW_STEP=$$step RUN_LOG_NAME_STEM=$${corner}_$$step > /dev/null || \
			{ echo "handoff: $$corner views failed in the $$step step, see $(HANDOFF_BUILD)/logs/$${corner}_$$step.log"; exit 1; }; done; \
		[ -s $(HANDOFF_BUILD)/sce_$$corner.lib ] || { echo "handoff: no sce_$$corner.lib"; exit 1; }; \
	done; \
	[ -s $(HANDOFF_BUILD)/sce.lef ] || { echo "handoff: no sce.lef"; exit 1; }; \
	cp $(HANDOFF_RESULTS).v $(HANDOFF_BUILD)/sce.v; \
	cp $(HANDOFF_RESULTS).gds $(HANDOFF_BUILD)/sce.gds; \
	cp constraints/sce_func.sdc constraints/sce_shift.sdc $(SCE_VIEW_FILES) $(HANDOFF_BUILD)/; \
	cp $(HANDOFF_RESULTS).spef $(HANDOFF_BUILD)/sce_slow.spef; \
	for corner in typ fast; do ln -f $(HANDOFF_BUILD)/sce_slow.spef $(HANDOFF_BUILD)/sce_$$corner.spef; done; \
	ls -l $(addprefix $(HANDOFF_BUILD)/,sce.lef sce_slow.lib sce_typ.lib sce_fast.lib sce.v \
		sce_slow.spef sce_typ.spef sce_fast.spef sce_func.sdc sce_shift.sdc sce.gds $(notdir $(SCE_VIEW_FILES))); \
	echo "handoff: $$(( $$(date +%s) - start )) s"

# The views that are kept in the repository are copied only by this target,
# so that sign-off compares the kept ones with a fresh build.
handoff-views:
	@mkdir -p $(HANDOFF_VIEWS_DIR)
	cp $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_COMMITTED)) $(HANDOFF_VIEWS_DIR)/
	cp $(addprefix $(SCE_PART_ABSTRACT)/,$(HANDOFF_PART_COMMITTED)) $(HANDOFF_VIEWS_DIR)/

# Sign-off of the partition compares the kept views with the ones built from
# its final database.
signoff-sce_part: sce-part-abstract

# Sign-off of the top compares the kept views with these.
signoff-sce: handoff

# FAB_CLK LATENCY
# The pass-through's first and last stages against the top's own fab_clk
# registers, flat, with both levels' netlists and SPEF, at each corner.
FAB_LATENCY_BUILD := $(HANDOFF_BUILD)/fab_latency
FAB_PART_RESULTS = $(basename $(SCE_PART_VIEW_DB))
FAB_PART_FLOW = $(if $(filter build/sce_part/results/6_final.odb,$(SCE_PART_VIEW_DB)),sce_part-final)
FAB_BANK_LIB := $(FAB_LATENCY_BUILD)/fakeram7_128x64.lib
FAB_STA = timeout 1800 sta -no_init -exit -threads $(THREADS)
FAB_KIT_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_$(1)_nldm_*.lib*))
FAB_LIBS_slow = $(call FAB_KIT_LIBS,SS) $(FAB_BANK_LIB) $(HANDOFF_EBUF_LIB)
FAB_LIBS_fast = $(call FAB_KIT_LIBS,FF) $(FAB_BANK_LIB) $(HANDOFF_EBUF_LIB)
FAB_RUN = FAB_TOP_NETLIST=$(HANDOFF_RESULTS).v FAB_PART_NETLIST=$(FAB_PART_RESULTS).v FAB_SDC=constraints/sce_func.sdc

fab-latency-libs:
	@mkdir -p $(FAB_LATENCY_BUILD) $(dir $(HANDOFF_EBUF_LIB))
	@tclsh flow/scripts/strip_liberty_power.tcl $(SCE_PART_KIT_LIB) $(FAB_BANK_LIB)
	@tclsh flow/scripts/strip_liberty_power.tcl $(SCE_EBUF_KIT_LIB) $(HANDOFF_EBUF_LIB)

fab-latency: $(HANDOFF_FLOW) $(FAB_PART_FLOW) fab-latency-libs
	@status=0; start=$$(date +%s); \
	for corner in slow fast; do \
		case $$corner in slow) libs="$(FAB_LIBS_slow)";; fast) libs="$(FAB_LIBS_fast)";; esac; \
		log=$(FAB_LATENCY_BUILD)/$$corner.log; \
		$(FAB_RUN) FAB_TOP_SPEF=$(HANDOFF_RESULTS).spef FAB_PART_SPEF=$(FAB_PART_RESULTS).spef \
		FAB_LIBS="$$libs" FAB_CORNER=$$corner \
			$(FAB_STA) flow/scripts/sce_fab_latency.tcl > $$log 2>&1 || status=1; \
		grep -E '^(FAIL|fab_clk|registers|u_part|top)' $$log || echo "$$corner: no result, see $$log"; \
	done; \
	echo "fab-latency: $$(( $$(date +%s) - start )) s"; exit $$status

# Each case plants one fault after the constraints are read and names, in its
# '# fails:' line, the group of registers that must fail. Cases run without
# wires, at the slow corner.
fab-latency-cases: $(HANDOFF_FLOW) $(FAB_PART_FLOW) fab-latency-libs
	@set -e; for file in tests/cases/fab_latency_*.tcl; do \
		expected=$$(sed -n 's/^# fails: //p' $$file); \
		log=$(FAB_LATENCY_BUILD)/$$(basename $$file .tcl).log; \
		if [ -z "$$expected" ]; then echo "$$file: no '# fails:' line"; exit 1; fi; \
		if $(FAB_RUN) FAB_LIBS="$(FAB_LIBS_slow)" FAB_CORNER=slow FAB_FAULT=$$file \
			$(FAB_STA) flow/scripts/sce_fab_latency.tcl > $$log 2>&1; then \
			echo "$$file: the script passed it"; exit 1; fi; \
		if ! grep -q "^FAIL $$expected:" $$log; then echo "$$file: failed without $$expected, see $$log"; exit 1; fi; \
		echo "$$file: $$(grep -m1 "^FAIL $$expected:" $$log)"; \
	done

# PIN TABLE
# The integration notes include the engine's pins as the LEF abstract has them.
.PHONY: handoff-pins handoff-pins-cases
handoff-pins: handoff
	python3 scripts/handoff/pin_table.py $(HANDOFF_BUILD)/sce.lef sce doc/sce_pins.inc

handoff-pins-cases:
	@set -e; mkdir -p $(HANDOFF_BUILD)/cases; \
	for file in tests/cases/pin_table_*; do \
		expected=$$(sed -n 's/^# fails: //p' $$file); \
		log=$(HANDOFF_BUILD)/cases/$$(basename $$file).log; \
		if [ -z "$$expected" ]; then echo "$$file: no '# fails:' line"; exit 1; fi; \
		if python3 scripts/handoff/pin_table.py $$file sce $(HANDOFF_BUILD)/cases/pins.inc > $$log 2>&1; then \
			echo "$$file: the table was written"; exit 1; fi; \
		if ! grep -q "$$expected" $$log; then echo "$$file: failed without '$$expected', see $$log"; exit 1; fi; \
		echo "$$file: $$(cat $$log)"; \
	done

# VIEW CHECK ARCS
# Each case writes a small view and its measured arcs, and the patch has to
# stop with the error named in the case.
.PHONY: view-arcs-cases
view-arcs-cases:
	@set -e; mkdir -p $(HANDOFF_BUILD)/cases/view_arcs; \
	for file in tests/cases/view_arcs_*; do \
		expected=$$(sed -n 's/^# fails: //p' $$file); \
		log=$(HANDOFF_BUILD)/cases/$$(basename $$file).log; \
		if [ -z "$$expected" ]; then echo "$$file: no '# fails:' line"; exit 1; fi; \
		printf 'source flow/scripts/view_check_arcs.tcl\nset case_dir %s\nsource %s\n' \
			$(HANDOFF_BUILD)/cases/view_arcs $$file > $(HANDOFF_BUILD)/cases/view_arcs/run.tcl; \
		if openroad -no_init -no_splash -exit $(HANDOFF_BUILD)/cases/view_arcs/run.tcl > $$log 2>&1; then \
			echo "$$file: the view was patched"; exit 1; fi; \
		if ! grep -q "^\[ERROR $$expected\]" $$log; then echo "$$file: failed without '$$expected', see $$log"; exit 1; fi; \
		echo "$$file: $$(grep -m1 "^\[ERROR $$expected\]" $$log)"; \
	done
