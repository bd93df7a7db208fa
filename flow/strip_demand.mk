# STRIP DEMAND
# Nets across each 10 um of the strip by bundle, against the free east-west
# tracks, on any placed or routed database of the top.
SCE_DEMAND_DB ?= $(SCE_BUILD)/results/6_final.odb
SCE_DEMAND_OUT ?= $(SCE_BUILD)/reports/strip_demand.csv
.PHONY: sce-strip-demand
sce-strip-demand:
	mkdir -p $(dir $(SCE_DEMAND_OUT))
	DEMAND_DB=$(SCE_DEMAND_DB) DEMAND_OUT=$(SCE_DEMAND_OUT) openroad -no_init -no_splash -exit -threads 1 flow/scripts/sce_strip_demand.tcl
