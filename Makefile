SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

THREADS ?= 8
BUILD := build
SIGNOFF := signoff run
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

include flow/sce_part.mk
include flow/sce.mk
include flow/scan_shift.mk
include flow/layout_checks.mk
include flow/handoff.mk
include flow/strip_demand.mk

.PHONY: lanes3-synth help ci lint bench bench-sce bench-sce_part model-test lanes3 early early-sce early-sce_part

help:
	@echo "ci            what CI runs on every landing"
	@echo "bench         sign-off lock, design, bench, mutant and coverage checks of both levels"
	@echo "model-test    reference model on a full-size sub-frame"
	@echo "lanes3        latency and rate runs with three MAC lanes, on a patched copy"
	@echo "sce_part-final, sce-final, early, check-floorplan: flow stages and early checks"
	@echo "handoff       the engine's LEF, Liberty, netlist, SPEF, SDC and GDS from the routed top"
	@echo "signoff       every level to GDS, sign-off and the own checks (hours)"

# RTL AND BENCH
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module sce scripts/lint_kit.vlt \
	  rtl/sce_pkg.sv $(filter-out rtl/sce_pkg.sv,$(wildcard rtl/*.sv)) rtl/models/*.sv $(KIT_CELL_MODELS)

bench: bench-sce_part bench-sce

bench-sce_part:
	$(SIGNOFF) signoff/sce_part.toml --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/sce_part.bench

bench-sce:
	$(SIGNOFF) signoff/sce.toml --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/sce.bench

model-test:
	mkdir -p $(BUILD)/model_test
	verilator --binary --timing -j 4 -O2 -Wno-fatal --top-module sce_model_test \
	  --Mdir $(BUILD)/model_test model/sce_model_pkg.sv tb/sce_model_test.sv
	$(BUILD)/model_test/Vsce_model_test | tee $(BUILD)/model_test/run.log
	grep -qx "BENCH PASS" $(BUILD)/model_test/run.log
	! grep -q "BENCH FAIL" $(BUILD)/model_test/run.log

# Three lanes: the package is patched in a copy, since the bench may not override parameters
lanes3:
	rm -rf $(BUILD)/lanes3 && mkdir -p $(BUILD)/lanes3
	cp -r rtl tb model $(BUILD)/lanes3/
	sed -i 's/localparam int MAC_LANES = 4;/localparam int MAC_LANES = 3;/' $(BUILD)/lanes3/rtl/sce_pkg.sv
	grep -q "MAC_LANES = 3;" $(BUILD)/lanes3/rtl/sce_pkg.sv
	cd $(BUILD)/lanes3 && verilator --binary --timing -j 4 -O2 -Wno-fatal --top-module sce_tb --Mdir obj \
	  $(shell python3 -c 'import json; d=json.load(open("designs/sce.json")); print(" ".join(d["files"] + d["bench"]["files"]))')\
	  $(KIT_CELL_MODELS)
	cd $(BUILD)/lanes3 && for run in +test=latency +test=workload "+test=register_port +seed=11" "+test=cell_writes +seed=12"; do \
	  obj/Vsce_tb $$run +period_ns=0.909 > run.log; cat run.log >> lanes3.log; grep -qx "BENCH PASS" run.log; ! grep -q "BENCH FAIL" run.log; done
	grep FIGURE $(BUILD)/lanes3/lanes3.log

# EARLY SIGN-OFF
# The top is synthesized against views of the placed partition here, so that
# CI needs no routing. This replaces the routed views in build/.
early:
	$(MAKE) --no-print-directory early-sce_part early-sce SCE_PART_VIEW_DB=$(SCE_PART_PLACED)

early-sce_part: sce_part-place
	$(SIGNOFF) signoff/sce_part.toml --early $(SCE_PART_PLACED) --out $(BUILD)/signoff/sce_part.early

early-sce: sce-synth
	$(SIGNOFF) signoff/sce.toml --early $(SCE_SYNTH) --out $(BUILD)/signoff/sce.early

# CI
ci:
	scripts/ci.sh

# Partition synthesis at three lanes, for the lane-count choice
LANES3_BUILD := $(BUILD)/lanes3_synth
lanes3-synth: $(SCE_PART_LIB)
	rm -rf $(LANES3_BUILD) && mkdir -p $(LANES3_BUILD)/rtl
	cp rtl/*.sv $(LANES3_BUILD)/rtl/
	sed -i 's/localparam int MAC_LANES = 4;/localparam int MAC_LANES = 3;/' $(LANES3_BUILD)/rtl/sce_pkg.sv
	grep -q "MAC_LANES = 3;" $(LANES3_BUILD)/rtl/sce_pkg.sv
	cd $(LANES3_BUILD) && $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	  $(subst $(CURDIR)/$(SCE_PART_BUILD),$(CURDIR)/$(LANES3_BUILD),$(SCE_PART_ORFS_ARGS)) \
	  SCE_PART_RTL='$(addprefix $(CURDIR)/$(LANES3_BUILD)/,$(SCE_PART_RTL))' SCE_PART_LIB=$(CURDIR)/$(SCE_PART_LIB) NUM_CORES=4 \
	  do-yosys-canonicalize do-yosys do-1_synth
	grep -E "cells$$|Chip area" $(LANES3_BUILD)/reports/synth_stat.txt

# SIGN-OFF
# Every level from its RTL to GDS, sign-off and the project's own checks. It
# takes hours and runs outside CI. The top is built on the committed partition
# views beside the partition, because the partition's sign-off holds those
# views to the ones built from it (rebuilt), and the top's sign-off reads the
# partition's run. The own checks that read no sign-off run go beside the top's
# sign-off. Steps in the background log under build/signoff_logs. A failing
# step stops nothing after it, and the target fails at the end if any failed.
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_CHECKS = scan-shift reset-x layout-checks flat-timing fab-latency scan-shift-cases reset-x-cases \
	layout-checks-cases sce-check-cts-cases fab-latency-cases handoff-pins-cases view-arcs-cases
SIGNOFF_IR = ir-maps ir-engine ir-engine-cases

.PHONY: signoff signoff-sce_part signoff-sce
signoff: export SCE_PART_VIEWS = views
signoff:
	@mkdir -p $(SIGNOFF_LOGS); failed=; \
	$(MAKE) --no-print-directory sce-eco2 > $(SIGNOFF_LOGS)/sce-eco2.log 2>&1 & flow=$$!; \
	$(MAKE) --no-print-directory signoff-sce_part || failed="$$failed signoff-sce_part"; \
	wait $$flow || { failed="$$failed sce-eco2"; tail -20 $(SIGNOFF_LOGS)/sce-eco2.log; }; \
	$(MAKE) --no-print-directory sce-final handoff || failed="$$failed sce-final"; \
	$(SIGNOFF) signoff/sce.toml -j $(THREADS) --out $(BUILD)/signoff/sce > $(SIGNOFF_LOGS)/signoff-sce.log 2>&1 & run=$$!; \
	for step in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	wait $$run || failed="$$failed signoff-sce"; \
	tail -40 $(SIGNOFF_LOGS)/signoff-sce.log; \
	for step in $(SIGNOFF_IR); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-sce_part: sce_part-final
	$(SIGNOFF) signoff/sce_part.toml -j $(THREADS) --out $(BUILD)/signoff/sce_part

signoff-sce: sce-final
	$(SIGNOFF) signoff/sce.toml -j $(THREADS) --out $(BUILD)/signoff/sce
