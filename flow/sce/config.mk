# DESIGN
SCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SCE_SCRIPTS = $(SCE_ROOT)/flow/scripts

export DESIGN_NAME = sce
export DESIGN_NICKNAME = sce
export PLATFORM = asap7
export VERILOG_FILES = $(SCE_RTL)
export SDC_FILE = $(SCE_ROOT)/constraints/sce_func.sdc

# Later stages re-read the constraints after the flow has unset SDC_FILE.
export SCE_SDC = $(SDC_FILE)
export SCE_SHIFT_SDC = $(SCE_ROOT)/constraints/sce_shift.sdc

# The constraints leave scan_en free in the flow.
export SCE_FLOW = 1

# The partition's RTL is not read: its abstract and timing views, from its
# placed database, stand for it. The elastic-buffer Liberty is a run-time copy
# without the kit's placeholder power tables.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SCE_PART_VIEWS)/sce_part.lef
export ADDITIONAL_LIBS = $(SCE_EBUF_LIB) $(SCE_PART_VIEWS)/sce_part_slow.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SCE_EBUF_LIB) $(SCE_PART_VIEWS)/sce_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SCE_EBUF_LIB) $(SCE_PART_VIEWS)/sce_part_fast.lib

# SYNTHESIS
# The same Vt plan as the partition: LVT first, so flip-flops and clock
# buffers are LVT, and logic may use RVT and SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_CANONICALIZE_TCL = $(SCE_SCRIPTS)/sce_synth_keep.tcl
export POST_SYNTH_TCL = $(SCE_SCRIPTS)/sce_scan_swap.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(SCE_SCRIPTS)/sce_outline.tcl
export FOOTPRINT_TCL = $(SCE_SCRIPTS)/sce_pins.tcl
export POST_FLOORPLAN_TCL = $(SCE_SCRIPTS)/sce_tie_cells.tcl
export MACRO_PLACEMENT_TCL = $(SCE_SCRIPTS)/sce_macro_check.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export SCE_MACRO_HALO = $(MACRO_PLACE_HALO)
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(SCE_SCRIPTS)/sce_pdn.tcl
export POST_PDN_TCL = $(SCE_SCRIPTS)/sce_grid_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export PRE_GLOBAL_PLACE_TCL = $(SCE_SCRIPTS)/sce_guides.tcl
export POST_GLOBAL_PLACE_TCL = $(SCE_SCRIPTS)/sce_place_check.tcl
export POST_DETAIL_PLACE_TCL = $(SCE_SCRIPTS)/sce_place_repair.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# CLOCK TREE
# The hooks size the tree for M5 wires and build it for the top's own
# registers and gates. After it, the SRAMs hang on register leaves, the
# partitions get trunks of their own, the top's tree is delayed to meet their
# insertion delay, and timing is repaired on the constraints read again.
export PRE_CTS_TCL = $(SCE_SCRIPTS)/sce_pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Partition latency that the top's tree is delayed to meet, in ps at the slow
# corner. core_clk is the mean arrival at the partition's registers on its
# routed database (make layout-checks-sce_part: 326.6 ps at 94 x 194.4 um).
# fab_clk keeps the first pass's basis, 22.6 ps under that mean (187.1 ps),
# since the first pass's 150 ps against a mean of 172.6 ps left the
# frame-store inputs with no hold buffer in the west margin.
export SCE_PART_LATENCY = core_clk 327 fab_clk 164
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCE_SCRIPTS)/sce_post_cts.tcl

# GLOBAL ROUTE
# The hook repairs on global routes and routes the design again in full.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SCE_SCRIPTS)/sce_grt_repair.tcl

# FINISH
# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(SCE_SCRIPTS)/sce_final_rc.tcl
export POST_FINAL_REPORT_TCL = $(SCE_SCRIPTS)/sce_final_report.tcl
