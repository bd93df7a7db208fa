# DESIGN
SCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCE_SCRIPTS = $(SCE_ROOT)/flow/scripts

export DESIGN_NAME = sce_part
export DESIGN_NICKNAME = sce_part
export PLATFORM = asap7
export VERILOG_FILES = $(SCE_PART_RTL)
export SDC_FILE = $(SCE_ROOT)/constraints/sce_part_func.sdc

# The post-tree hook re-reads the constraints, and the flow unsets SDC_FILE by then.
export SCE_PART_SDC = $(SDC_FILE)

# The constraints leave scan_en free in the flow.
export SCE_FLOW = 1

# The bank Liberty is a run-time copy without the kit's placeholder power tables.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(SCE_PART_LIB)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flip-flops and clock buffers are LVT and logic may use RVT and SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
export POST_SYNTH_TCL = $(SCE_SCRIPTS)/scan_swap.tcl

# FLOORPLAN
# The outline is frozen at 94 x 194.4 um. The first routed pass measured
# cells, taps and banks at 9,046 um2 after ECO, so a core of 91.84 x 190.08 um
# holds them at 51.8%. Core edges sit on the 2.16 um grid of rows and M4 tracks.
export DIE_AREA = 0 0 94 194.4
export CORE_AREA = 1.08 2.16 92.92 192.24
export MACRO_PLACEMENT_TCL = $(SCE_SCRIPTS)/floorplan.tcl
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(SCE_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(SCE_SCRIPTS)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(SCE_SCRIPTS)/scan_stitch.tcl
export SCE_PART_PORT_BUFFER = $(word 1,$(MIN_BUF_CELL_AND_PORTS))
export POST_RESIZE_TCL = $(SCE_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(SCE_SCRIPTS)/place_report.tcl
export SCE_PART_SUPPLY = $(WC_VOLTAGE)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# CLOCK TREE
# The hooks size the tree for M5 wires and hang the banks on the register tree.
export PRE_CTS_TCL = $(SCE_SCRIPTS)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCE_SCRIPTS)/post_cts.tcl

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(SCE_SCRIPTS)/grt_report.tcl
