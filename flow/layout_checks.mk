LAYOUT_CHECKS_BUILD := build/layout_checks
FLAT_TIMING_BUILD := build/flat_timing

# Routed results by default. Earlier databases, netlists or SPEF files may be
# named on the command line; an empty SPEF leaves the wires to an estimate
# (clock figures) or out (flat timing).
LAYOUT_SCE_PART_DB ?= build/sce_part/results/6_final.odb
LAYOUT_SCE_DB ?= build/sce/results/6_final.odb
LAYOUT_SCE_PART_SPEF ?= build/sce_part/results/6_final.spef
LAYOUT_SCE_SPEF ?= build/sce/results/6_final.spef
LAYOUT_SCE_PART_NETLIST ?= build/sce_part/results/6_final.v
LAYOUT_SCE_NETLIST ?= build/sce/results/6_final.v
LAYOUT_PART_VIEWS ?= $(or $(SCE_PART_VIEWS),build/sce_part/abstract)
LAYOUT_BANK_LIB := build/sce_part/lib/fakeram7_128x64.lib
LAYOUT_EBUF_LIB := build/sce/lib/fakeram_256x64.lib

# The kit's standard cells at one corner, every Vt
LAYOUT_KIT_LIB = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_$(1)_nldm_*.lib*))
LAYOUT_LIBS_slow = $(call LAYOUT_KIT_LIB,SS)
LAYOUT_LIBS_fast = $(call LAYOUT_KIT_LIB,FF)

LAYOUT_OPENROAD = timeout 900 openroad -no_init -no_splash -exit -threads 2
LAYOUT_STA = timeout 1800 sta -no_init -exit -threads 2

# Only the scripts' own lines reach the terminal; the whole log stays in the build folder.
LAYOUT_SHOW = grep -E '^(PASS|FAIL|N/A|  |sce|core:|strip:|layout figures|clock tree|flat timing|parasitics|paths in|port register)' $(1) || true

.PHONY: layout-checks layout-checks-sce_part layout-checks-sce layout-checks-cases flat-timing ir-maps \
	ir-engine ir-engine-cases

# FIGURES AND CLOCK TREE
# The partition's clock session writes the insertion delay at its port
# registers for each corner, and the top's session of that corner reads it,
# so the partition goes first. Every session runs, and the target fails at
# the end if one failed.
define LAYOUT_STEPS_sce_part
mkdir -p $(LAYOUT_CHECKS_BUILD); start=$$(date +%s); \
LAYOUT_DB=$(LAYOUT_SCE_PART_DB) $(LAYOUT_OPENROAD) scripts/layout/figures.tcl \
	> $(LAYOUT_CHECKS_BUILD)/sce_part_figures.log 2>&1 || status=1; \
$(call LAYOUT_SHOW,$(LAYOUT_CHECKS_BUILD)/sce_part_figures.log); \
for corner in slow fast; do \
	case $$corner in slow) libs="$(LAYOUT_LIBS_slow)";; fast) libs="$(LAYOUT_LIBS_fast)";; esac; \
	log=$(LAYOUT_CHECKS_BUILD)/sce_part_clock_$$corner.log; \
	CLOCK_DB=$(LAYOUT_SCE_PART_DB) CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs $(LAYOUT_BANK_LIB)" \
	CLOCK_SDC=constraints/sce_part_func.sdc CLOCK_SPEF=$(LAYOUT_SCE_PART_SPEF) \
	CLOCK_PARTITION_FIGURES=$(LAYOUT_CHECKS_BUILD)/sce_part_$$corner.figures \
		$(LAYOUT_OPENROAD) scripts/layout/clock_tree.tcl > $$log 2>&1 || status=1; \
	$(call LAYOUT_SHOW,$$log); \
done; \
echo "sce_part layout figures: $$(( $$(date +%s) - start )) s"
endef

define LAYOUT_STEPS_sce
mkdir -p $(LAYOUT_CHECKS_BUILD); start=$$(date +%s); \
LAYOUT_DB=$(LAYOUT_SCE_DB) $(LAYOUT_OPENROAD) scripts/layout/figures.tcl \
	> $(LAYOUT_CHECKS_BUILD)/sce_figures.log 2>&1 || status=1; \
$(call LAYOUT_SHOW,$(LAYOUT_CHECKS_BUILD)/sce_figures.log); \
for corner in slow fast; do \
	case $$corner in slow) libs="$(LAYOUT_LIBS_slow)";; fast) libs="$(LAYOUT_LIBS_fast)";; esac; \
	log=$(LAYOUT_CHECKS_BUILD)/sce_clock_$$corner.log; \
	CLOCK_DB=$(LAYOUT_SCE_DB) CLOCK_CORNER=$$corner \
	CLOCK_LIBS="$$libs $(LAYOUT_EBUF_LIB) $(LAYOUT_PART_VIEWS)/sce_part_$$corner.lib" \
	CLOCK_SDC=constraints/sce_func.sdc CLOCK_SPEF=$(LAYOUT_SCE_SPEF) \
	CLOCK_PARTITION_FIGURES=$(LAYOUT_CHECKS_BUILD)/sce_part_$$corner.figures \
		$(LAYOUT_OPENROAD) scripts/layout/clock_tree.tcl > $$log 2>&1 || status=1; \
	$(call LAYOUT_SHOW,$$log); \
done; \
echo "sce layout figures: $$(( $$(date +%s) - start )) s"
endef

# The flows are run first only when their routed results are the inputs.
LAYOUT_FLOW_sce_part = $(if $(filter build/sce_part/results/6_final.odb,$(LAYOUT_SCE_PART_DB)),sce_part-final)
LAYOUT_FLOW_sce = $(if $(filter build/sce/results/6_final.odb,$(LAYOUT_SCE_DB)),sce-final)

layout-checks: $(LAYOUT_FLOW_sce_part) $(LAYOUT_FLOW_sce) $(LAYOUT_BANK_LIB) $(LAYOUT_EBUF_LIB)
	@status=0; $(LAYOUT_STEPS_sce_part); $(LAYOUT_STEPS_sce); exit $$status

layout-checks-sce_part: $(LAYOUT_FLOW_sce_part) $(LAYOUT_BANK_LIB)
	@status=0; $(LAYOUT_STEPS_sce_part); exit $$status

# Reads the partition's clock figures of the last layout-checks-sce_part.
layout-checks-sce: $(LAYOUT_FLOW_sce) $(LAYOUT_EBUF_LIB)
	@status=0; $(LAYOUT_STEPS_sce); exit $$status

# FLAT TIMING
# Both levels' netlists and SPEF, one session for each mode and corner.
flat-timing: $(LAYOUT_FLOW_sce_part) $(LAYOUT_FLOW_sce) $(LAYOUT_BANK_LIB) $(LAYOUT_EBUF_LIB)
	@mkdir -p $(FLAT_TIMING_BUILD); status=0; start=$$(date +%s); \
	for mode in func shift; do for corner in slow fast; do \
		case $$corner in slow) libs="$(LAYOUT_LIBS_slow)";; fast) libs="$(LAYOUT_LIBS_fast)";; esac; \
		log=$(FLAT_TIMING_BUILD)/$${mode}_$$corner.log; \
		FLAT_TOP_NETLIST=$(LAYOUT_SCE_NETLIST) FLAT_PART_NETLIST=$(LAYOUT_SCE_PART_NETLIST) \
		FLAT_TOP_SPEF=$(LAYOUT_SCE_SPEF) FLAT_PART_SPEF=$(LAYOUT_SCE_PART_SPEF) \
		FLAT_LIBS="$$libs $(LAYOUT_BANK_LIB) $(LAYOUT_EBUF_LIB)" FLAT_CORNER=$$corner FLAT_MODE=$$mode \
		FLAT_SDC=constraints/sce_$$mode.sdc FLAT_REPORT=$(FLAT_TIMING_BUILD)/$${mode}_$$corner.rpt \
			$(LAYOUT_STA) scripts/flat_timing/flat_timing.tcl > $$log 2>&1 || status=1; \
		$(call LAYOUT_SHOW,$$log); \
	done; done; \
	echo "flat-timing: $$(( $$(date +%s) - start )) s"; exit $$status

# IR MAPS
# One map per rail and level, drawn from sign-off's voltage files alone.
IR_SIGNOFF_DIR ?= build/signoff
IR_MAPS_DIR ?= $(LAYOUT_CHECKS_BUILD)/ir_maps
ir-maps:
	@mkdir -p $(IR_MAPS_DIR); status=0; \
	for level in sce_part sce; do for net in VDD VSS; do \
		python3 scripts/layout/ir_map.py $(IR_SIGNOFF_DIR)/$$level/ir/$$net.voltage.csv $(IR_MAPS_DIR)/$${level}_$$net.png \
			--title "$$level $$net static drop, sign-off run" || status=1; \
	done; done; exit $$status

# ENGINE IR MAP
# The partition's drop is placed in every instance and added to the top's at
# its pins, then scaled from the runs' load to the specification's. The
# databases must be the ones that both sign-off runs read.
IR_ENGINE_DIR ?= build/ir_engine
IR_ENGINE_PART_DB ?= $(LAYOUT_SCE_PART_DB)

define IR_ENGINE_PLACE
mkdir -p $(IR_ENGINE_DIR); \
IR_ENGINE_TOP_DB=$(LAYOUT_SCE_DB) IR_ENGINE_PART_DB=$(IR_ENGINE_PART_DB) IR_ENGINE_PLACEMENT=$(IR_ENGINE_DIR)/placement.txt \
	$(LAYOUT_OPENROAD) scripts/layout/ir_engine.tcl > $(IR_ENGINE_DIR)/placement.log 2>&1 \
	|| { $(call LAYOUT_SHOW,$(IR_ENGINE_DIR)/placement.log); exit 1; }
endef

ir-engine:
	@$(IR_ENGINE_PLACE); \
	python3 scripts/layout/ir_engine.py --top-run $(IR_SIGNOFF_DIR)/sce --part-run $(IR_SIGNOFF_DIR)/sce_part \
		--placement $(IR_ENGINE_DIR)/placement.txt --out $(IR_ENGINE_DIR)

# Each case stands in for the voltage file that its '# level:' and '# rail:'
# lines name, in a copy of the sign-off runs made of links. The script must
# fail it with its '# fails:' key and a message holding its '# reason:'.
ir-engine-cases:
	@set -e; $(IR_ENGINE_PLACE); \
	for file in tests/cases/ir_engine_*; do \
		expected=$$(sed -n 's/^# fails: //p' $$file); \
		reason=$$(sed -n 's/^# reason: //p' $$file); \
		level=$$(sed -n 's/^# level: //p' $$file); \
		rail=$$(sed -n 's/^# rail: //p' $$file); \
		if [ -z "$$expected" ] || [ -z "$$reason" ] || [ -z "$$level" ] || [ -z "$$rail" ]; then \
			echo "$$file: needs '# fails:', '# reason:', '# level:' and '# rail:' lines"; exit 1; fi; \
		run=$(IR_ENGINE_DIR)/cases/$$(basename $$file .csv); \
		rm -rf $$run; \
		for each in sce sce_part; do mkdir -p $$run/$$each/ir; ln -s $(abspath $(IR_SIGNOFF_DIR))/$$each/ir/* $$run/$$each/ir/; done; \
		rm $$run/$$level/ir/$$rail.voltage.csv; \
		cp $$file $$run/$$level/ir/$$rail.voltage.csv; \
		if python3 scripts/layout/ir_engine.py --top-run $$run/sce --part-run $$run/sce_part --rails $$rail \
			--placement $(IR_ENGINE_DIR)/placement.txt --out $$run > $$run.log 2>&1; then \
			echo "$$file: the script passed it"; exit 1; fi; \
		if ! grep "^FAIL $$expected:" $$run.log | grep -qF "$$reason"; then \
			echo "$$file: failed without 'FAIL $$expected' for '$$reason', see $$run.log"; exit 1; fi; \
		echo "$$file: $$(grep -m1 "^FAIL $$expected:" $$run.log)"; \
	done

# BAD INPUTS
# Each case plants one fault and names, in its '# fails:' line, the figure
# that must fail on it; a '# level:' line picks the database. Cases run on
# the databases above. The target fails when a script passes a case, or
# fails it for another reason.
layout-checks-cases: $(LAYOUT_FLOW_sce_part) $(LAYOUT_FLOW_sce) $(LAYOUT_BANK_LIB) $(LAYOUT_EBUF_LIB)
	@set -e; mkdir -p $(LAYOUT_CHECKS_BUILD)/cases; \
	for file in tests/cases/layout_* tests/cases/flat_timing_*; do \
		expected=$$(sed -n 's/^# fails: //p' $$file); \
		level=$$(sed -n 's/^# level: //p' $$file); \
		log=$(LAYOUT_CHECKS_BUILD)/cases/$$(basename $$file).log; \
		if [ -z "$$expected" ]; then echo "$$file: no '# fails:' line"; exit 1; fi; \
		case $$level in sce_part) db=$(LAYOUT_SCE_PART_DB); spef=$(LAYOUT_SCE_PART_SPEF); sdc=constraints/sce_part_func.sdc; \
			extra="$(LAYOUT_BANK_LIB)";; \
		*) db=$(LAYOUT_SCE_DB); spef=$(LAYOUT_SCE_SPEF); sdc=constraints/sce_func.sdc; \
			extra="$(LAYOUT_EBUF_LIB) $(LAYOUT_PART_VIEWS)/sce_part_slow.lib";; esac; \
		start=$$(date +%s); \
		case $$(basename $$file) in \
		layout_figures_*) run="LAYOUT_DB=$$db LAYOUT_FAULT=$$file $(LAYOUT_OPENROAD) scripts/layout/figures.tcl";; \
		layout_clock_*) run="CLOCK_DB=$$db CLOCK_CORNER=slow CLOCK_LIBS='$(LAYOUT_LIBS_slow) $$extra' CLOCK_SDC=$$sdc \
			CLOCK_SPEF=$$spef CLOCK_FAULT=$$file CLOCK_PARTITION_FIGURES=$(LAYOUT_CHECKS_BUILD)/cases/sce_part_slow.figures \
			$(LAYOUT_OPENROAD) scripts/layout/clock_tree.tcl";; \
		layout_ir_*) run="python3 scripts/layout/ir_map.py $$file $(LAYOUT_CHECKS_BUILD)/cases/ir_case.png --title case";; \
		flat_timing_*) run="FLAT_TOP_NETLIST=$(LAYOUT_SCE_NETLIST) FLAT_PART_NETLIST=$(LAYOUT_SCE_PART_NETLIST) \
			FLAT_TOP_SPEF=$(LAYOUT_SCE_SPEF) FLAT_PART_SPEF=$(LAYOUT_SCE_PART_SPEF) \
			FLAT_LIBS='$(LAYOUT_LIBS_slow) $(LAYOUT_BANK_LIB) $(LAYOUT_EBUF_LIB)' FLAT_CORNER=slow FLAT_MODE=func \
			FLAT_SDC=constraints/sce_func.sdc FLAT_REPORT=$(LAYOUT_CHECKS_BUILD)/cases/flat_timing.rpt FLAT_FAULT=$$file \
			$(LAYOUT_STA) scripts/flat_timing/flat_timing.tcl";; \
		*) echo "$$file: no script takes it"; exit 1;; esac; \
		if eval "$$run" > $$log 2>&1; then echo "$$file: the script passed it"; exit 1; fi; \
		if ! grep -q "^FAIL $$expected:" $$log; then echo "$$file: failed without 'FAIL $$expected', see $$log"; exit 1; fi; \
		echo "$$file: $$(grep -m1 "^FAIL $$expected:" $$log) ($$(( $$(date +%s) - start )) s)"; \
	done

# ROUTED PICTURE OF THE TOP
.PHONY: sce-route-image
sce-route-image: $(LAYOUT_FLOW_sce)
	$(PYTHON_EXE) flow/scripts/layout_image.py $(dir $(LAYOUT_SCE_DB))6_final.gds runs/sce_routed.png 800
