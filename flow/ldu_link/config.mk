# ldu_link partition, hardened once and placed eight times
# Paths, the RTL list and the SDC come from mk/flow.mk on the command line.

export DESIGN_NAME = ldu_link
export DESIGN_NICKNAME = ldu_link
export PLATFORM = asap7

# Synthesis
# The first Vt gives the flops, tie cells and clock buffers. LVT: a DFFHQNx1 at SS (5.76 fF) switches in
# 81 ps against 109 in RVT, and SLVT flops alone (about 23% of the cells) would use most of the SLVT limit
# of 32% before ABC picks any logic.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export SKIP_REPORT_METRICS = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Floorplan
# The outline, pins and macros come from flow/ldu_link/floorplan.py, run on the synthesized netlist.
FLOORPLAN_OUT = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_OUT)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_OUT)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_insert.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/repair_setup.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/release_keepouts.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/ldu_link/pdn.tcl

# Scan chains, stitched by placement before legalization
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 4
# Each clock gate's flops stay together in a chain, so that few hops cross from one branch of the tree to
# another: on R14's tree 2,107 of the 3,091 hold cells sat on such hops, and with this order (trial T3)
# the cells after global routing fell from 3,117 to 1,376.
export SCAN_GATE_ORDER = 1

# Corners
# Repair sees the slow and the fast corner, macros in both, so that hold is fixed where it binds.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree, routing and the final stages, kept apart so that their changes leave placement alone
include $(PROJECT_DIR)/flow/ldu_link/layout.mk
