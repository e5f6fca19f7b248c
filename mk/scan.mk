# Scan chains: stitching outside the flow, the chain check and the shift simulation of both levels
#
# Each level's placed database is stitched into build/scan/LEVEL/stitched.odb. Once the flows run
# flow/scan_stitch.tcl as their POST_GLOBAL_PLACE_TCL, the placed database is already stitched and is
# copied unchanged.

SCAN_BUILD ?= $(CURDIR)/build/scan
SCAN_LINK_PLACED ?= $(LINK_OUT)/placed.odb
SCAN_TOP_PLACED ?= $(TOP_OUT)/placed.odb
SCAN_LINK_DB = $(SCAN_BUILD)/ldu_link/stitched.odb
SCAN_TOP_DB = $(SCAN_BUILD)/duddon_ldu/stitched.odb

.PHONY: scan-stitch-link scan-stitch-top scan-check-link scan-check-top scan-stitch-check \
        scan-sim-link scan-sim-top scan-sim

# ldu_link
scan-stitch-link: $(SCAN_LINK_PLACED)
	@mkdir -p $(SCAN_BUILD)/ldu_link
	SCAN_CHAINS=4 SCAN_STITCH_INPUT=$(SCAN_LINK_PLACED) SCAN_STITCH_OUTPUT=$(SCAN_LINK_DB) \
	  $(OPENROAD) -exit -no_splash flow/scan_stitch.tcl > $(SCAN_BUILD)/ldu_link/stitch.log 2>&1 \
	  || { tail $(SCAN_BUILD)/ldu_link/stitch.log; exit 1; }
	@grep -h "FLW-091[789]" $(SCAN_BUILD)/ldu_link/stitch.log

scan-check-link: scan-stitch-link
	$(OPENROAD) -exit -no_splash -python scripts/scan_check.py $(SCAN_LINK_DB) --chains 4 \
	  --json $(SCAN_BUILD)/ldu_link/chains.json

scan-sim-link: scan-check-link
	$(PYTHON) scripts/scan_sim.py $(SCAN_LINK_DB) --work $(SCAN_BUILD)/ldu_link/sim

# duddon_ldu: the partition chains' lengths go to the stitcher, so that it evens out the full chains
scan-stitch-top: scan-check-link
	@test -f $(SCAN_TOP_PLACED) || { echo "scan: $(SCAN_TOP_PLACED) not found, place the top first"; exit 1; }
	@mkdir -p $(SCAN_BUILD)/duddon_ldu
	lengths=$$($(PYTHON) -c 'import json, sys; print(" ".join(str(c["flops"]) for c in json.load(sys.stdin)["chains"]))' \
	  < $(SCAN_BUILD)/ldu_link/chains.json) && \
	SCAN_CHAINS=32 SCAN_PARTITION_LENGTHS="$$lengths" \
	  SCAN_STITCH_INPUT=$(SCAN_TOP_PLACED) SCAN_STITCH_OUTPUT=$(SCAN_TOP_DB) \
	  $(OPENROAD) -exit -no_splash flow/scan_stitch.tcl > $(SCAN_BUILD)/duddon_ldu/stitch.log 2>&1 \
	  || { tail $(SCAN_BUILD)/duddon_ldu/stitch.log; exit 1; }
	@grep -h "FLW-091[789]" $(SCAN_BUILD)/duddon_ldu/stitch.log

scan-check-top: scan-stitch-top
	$(OPENROAD) -exit -no_splash -python scripts/scan_check.py $(SCAN_TOP_DB) --chains 32 \
	  --partition $(SCAN_LINK_DB) --json $(SCAN_BUILD)/duddon_ldu/chains.json

# Flat: the top's netlist with the partition's netlist for its eight instances
scan-sim-top: scan-check-top
	$(PYTHON) scripts/scan_sim.py $(SCAN_TOP_DB) --partition $(SCAN_LINK_DB) --work $(SCAN_BUILD)/duddon_ldu/sim

scan-stitch-check: scan-check-link scan-check-top

scan-sim: scan-sim-link scan-sim-top
