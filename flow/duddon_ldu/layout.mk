# duddon_ldu from the clock tree on, included by config.mk

# Corners
# Repair sees the slow and the fast corner, each with the partition's own view of that corner.
LINK_LIB_FF = $(subst _ss.lib,_ff.lib,$(LINK_LIB))
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LINK_LIB) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LINK_LIB_FF) $(SRAM_LIBS)

# Clock tree
# cts_pre.tcl builds the trunk and the wire-balanced branches down to one tap a partition, and hands the
# tap nets to the tree builder, which balances each tap's registers against the partition's insertion delay
# from its view. Port budgets count from the built tree, so timing is repaired in POST_CTS_TCL.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/duddon_ldu/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/duddon_ldu/cts_post.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Repair
# repair_design works to the Liberty slew and capacitance limits less these margins (%), at placement and
# again on the global route. Without them, 129 data pins on the long fabric and control wires across the
# band ended over 320 ps at SS once extracted (run R6).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
# Signals stay on M2-M7, and over the partitions on M7 alone (obstructions from floorplan.py).
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Final report and GDS
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/duddon_ldu/mesh_rc.tcl
# The flow writes the top with ldu_link empty, and scripts/merge_gds.py then fills it from the partition's
# GDS. The flow's own merge would add the shapes of every cell that both levels hold a second time.
export GDS_ALLOW_EMPTY = ldu_link|fake.*
