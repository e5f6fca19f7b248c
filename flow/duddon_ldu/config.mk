# duddon_ldu top, with the eight ldu_link partitions as hard blocks
# Paths, the RTL list and the SDC come from make's command line. The partition enters by its abstract and,
# once it is written, its slow-corner timing view.
LINK_LEF ?= $(LINK_OUT)/ldu_link.lef
LINK_LIB ?= $(wildcard $(LINK_OUT)/ldu_link_ss.lib)

export DESIGN_NAME = duddon_ldu
export DESIGN_NICKNAME = duddon_ldu
export PLATFORM = asap7

# Synthesis
# Same library choice as the partition, so that flops and the clock tree are LVT on both levels.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# -nofsm: state registers keep the RTL's encoding and names, so that the netlist compares with the RTL
# register by register (the MBIST controller's state was recoded one-hot)
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The partition is read from its RTL for its ports only and kept as a black box. Its RTL still names the
# SRAM macros, so their Liberty is read too, although the top has no instance of them.
export SYNTH_BLACKBOXES = ldu_link
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/duddon_ldu/synth_blackbox.tcl
export ADDITIONAL_LEFS = $(LINK_LEF)
export ADDITIONAL_LIBS = $(LINK_LIB) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Floorplan
# Outline, partition placement, keep-outs and pins come from flow/duddon_ldu/floorplan.py.
FLOORPLAN_OUT = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_OUT)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_OUT)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_insert.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/duddon_ldu/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Rows stop 1.08 um short of a partition, so that the bands above and below keep nearly all their rows.
# The channels between partitions are narrower than two halos and get no rows.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/repair_setup.tcl
export TNS_END_PERCENT = 100

# Scan chains, stitched by placement before legalization. Each top chain runs on into a partition chain,
# whose length (SCAN_PARTITION_LENGTHS, from make) the stitcher takes into the balance.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 32
# The TAP runs while the chains shift, so none of its flops is swapped or stitched
export SCAN_EXCLUDE = ^u_tap\.

# Corners, clock tree, routing and the final stages, kept apart so that their changes leave placement alone
include $(PROJECT_DIR)/flow/duddon_ldu/layout.mk
