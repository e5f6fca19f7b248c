# Project checks beside sign-off: four-state reset simulation, flat timing across the levels, SLVT share

CHECK_JOBS ?= 4
FOURSTATE_TOP ?= build/duddon_ldu/out/synth.v
FOURSTATE_LINK ?= build/ldu_link/out/synth.v
# Flat timing inputs: each level's final netlist and its extraction
FLAT_TOP_NETLIST ?= build/duddon_ldu/out/final.v
FLAT_TOP_SPEF ?= build/duddon_ldu/out/final.spef
FLAT_LINK_NETLIST ?= build/ldu_link/out/final.v
FLAT_LINK_SPEF ?= build/ldu_link/out/final.spef
FLAT_UNANNOTATED_LIMIT ?= 0
FLAT_ARGS ?=
SLVT_INPUTS ?= build/duddon_ldu/out/final.odb build/ldu_link/out/final.odb

.PHONY: checks fourstate-sim flat-timing slvt-share

fourstate-sim:
	$(PYTHON) scripts/fourstate_sim.py
	$(PYTHON) scripts/fourstate_sim.py --netlist --top-netlist $(FOURSTATE_TOP) --link-netlist $(FOURSTATE_LINK)

flat-timing:
	$(PYTHON) scripts/flat_timing.py --jobs $(CHECK_JOBS) --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	  --link-netlist $(FLAT_LINK_NETLIST) --link-spef $(FLAT_LINK_SPEF) --unannotated-limit $(FLAT_UNANNOTATED_LIMIT) \
	  $(FLAT_ARGS)

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(SLVT_INPUTS)

# GDS of both levels: one definition a cell, library cells as the kit draws them, no shape twice
GDS_CHECK_INPUTS ?= build/duddon_ldu/out/final.gds build/ldu_link/out/final.gds

.PHONY: gds-check
gds-check:
	$(GDS_PYTHON) scripts/gds_check.py $(GDS_CHECK_INPUTS) --library $(GDS_LIBRARY)

# Every check runs even when an earlier one fails
checks:
	@status=0; \
	for target in fourstate-sim flat-timing slvt-share; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
