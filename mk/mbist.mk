# MBIST simulation through the TAP on the netlists of both levels
#
# MBIST_TOP and MBIST_LINK take a netlist (.v) or a database (.odb). Left empty, each level's newest view is
# taken (final, the sign-off run's layout, placed, synthesized), or only that of MBIST_VIEW.
# Hand-off: make mbist-sim MBIST_VIEW=final

MBIST_TOP ?=
MBIST_LINK ?=
MBIST_VIEW ?= auto
MBIST_WORK ?= build/checks/mbist_sim
MBIST_ARGS ?=

.PHONY: mbist-sim

mbist-sim:
	$(PYTHON) scripts/mbist_sim.py --view $(MBIST_VIEW) --work $(MBIST_WORK) --record $(MBIST_WORK)/record.txt \
	  $(if $(MBIST_TOP),--top $(MBIST_TOP)) $(if $(MBIST_LINK),--link $(MBIST_LINK)) $(MBIST_ARGS)
