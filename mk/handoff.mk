# Hand-off views of both levels, with a manifest

HANDOFF_DIR ?= build/handoff
HANDOFF_LINK_OUT ?= build/ldu_link/out
HANDOFF_TOP_OUT ?= build/duddon_ldu/out
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS ?= ldu_link duddon_ldu
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: handoff

# No prerequisites on the final databases: their rules would start the layout stages, which take hours.
# The script fails instead when a database or a view beside it is missing or older than the database.
handoff:
	FLOW_HOME=$(FLOW_HOME) $(HANDOFF_PYTHON) scripts/handoff.py --link-out $(HANDOFF_LINK_OUT) \
	  --top-out $(HANDOFF_TOP_OUT) --levels $(HANDOFF_LEVELS) --out $(HANDOFF_DIR) --threads $(HANDOFF_THREADS) --openroad $(OPENROAD)
