# ldu_link partition, hardened once and placed eight times
# Paths, the RTL list and the SDC come from mk/flow.mk on the command line.

export DESIGN_NAME = ldu_link
export DESIGN_NICKNAME = ldu_link
export PLATFORM = asap7

# Synthesis
# LVT comes first, so flops, tie cells and the clock tree are LVT: RVT flops cost about 10 ps of
# clock-to-Q on every path at SS, and SLVT clock buffers leak most where activity is highest.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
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
export SCAN_CHAINS = 4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/repair_setup.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/release_keepouts.tcl
export TNS_END_PERCENT = 100

# Abstract for the top
export ABSTRACT_SOURCE = 3_place
