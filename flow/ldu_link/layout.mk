# ldu_link from the clock tree on, included by config.mk

# Clock tree
# Port budgets count from the built tree, so timing is repaired in POST_CTS_TCL once the SDC is read again.
# The hold margin leaves 6 ps for flat timing at the top and a few for the gap to sign-off's extraction.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/ldu_link/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/ldu_link/cts_post.tcl
export HOLD_SLACK_MARGIN = 8
# BUFx12f below a BUFx24 root, levels balanced. cts_post.tcl then splits the branches that reach their
# buffers with a slow edge.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12f_ASAP7_75t_L \
                  -root_buf BUFx24_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 10

# Routing
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export GDS_ALLOW_EMPTY = fake.*
