# Duddon-LDU build. Each stage writes under build/ (a link to a cache
# folder on the build machine); `make signoff` rebuilds every level.

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8

.PHONY: all signoff picture ci ci-layout test-model bench-link bench-top early-link early-top

all: final-link final-top

-include mk/*.mk

# Reference model self-test
test-model:
	$(PYTHON) model/test_ldu_ref.py

# Specification checks of the sign-off tool on RTL and benches
BENCH_JOBS ?= 4

bench-link:
	signoff run signoff/ldu_link.toml -j $(BENCH_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ldu_link.bench

bench-top:
	signoff run signoff/duddon_ldu.toml -j $(BENCH_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/duddon_ldu.bench

# Constraints and taps before routing: the partition as CI places it, the top as synthesized
early-link: ci-flow
	signoff run signoff/ldu_link.toml -j $(JOBS) --early build/ldu_link/out/global_placed.odb

early-top: synth-top
	signoff run signoff/duddon_ldu.toml -j $(JOBS) --early build/duddon_ldu/out/synth.v

# Layout part of CI, one step after the other, since the steps share the
# partition's build folder. -j1 keeps the flow's stages in order: under the
# parent's job server, ORFS ran the I/O placement beside the global
# placement that it needs.
ci-layout:
	$(MAKE) -j1 ci-flow
	$(MAKE) -j1 check-floorplan
	$(MAKE) -j1 early-link
	$(MAKE) -j1 early-top

# Every level from the sources to GDS, then the sign-off command on each, recording its figures in
# runs/signoff.csv, and the project's checks on the final databases and netlists. Work that does not wait
# on another runs beside it: the top's synthesis beside the partition's flow, the partition's sign-off
# (4 threads) beside the top's flow (TOP_CORES, 11 threads), and the project's checks (CHECK_JOBS=2) beside the top's sign-off.
# The partition's run ends before the top's starts, since the top's check of levels reads it. A part whose
# flow fails ends the target there: the top's stages would ask for the failed partition stage again, and
# sign-off and checks would only find files missing. Logs of the parts that run beside others are in
# build/logs/. Takes hours: outside CI.
FINAL_CHECKS = FOURSTATE_TOP=build/duddon_ldu/out/final.v FOURSTATE_LINK=build/ldu_link/out/final.v \
               SCAN_LINK_PLACED=build/ldu_link/out/final.odb SCAN_TOP_PLACED=build/duddon_ldu/out/final.odb \
               MBIST_VIEW=final
# $(1) name, $(2) command: run in the background, log and exit status in build/logs/
beside = ( $(2) > build/logs/$(1).log 2>&1; echo $$? > build/logs/$(1).rc ) &
# $(1) name: the exit status of a background part, 1 when it left none
beside_status = echo "$(1): exit $$(cat build/logs/$(1).rc 2>/dev/null || echo missing)"; \
                [ "$$(cat build/logs/$(1).rc 2>/dev/null)" = 0 ] || status=1

signoff:
	@mkdir -p build/logs; rm -f build/logs/*.rc; status=0; \
	$(call beside,synth-top,$(MAKE) -j1 synth-top) \
	$(MAKE) -j1 final-link views-link || status=1; \
	wait; $(call beside_status,synth-top); \
	[ $$status = 0 ] || { echo "signoff: the partition's flow or the top's synthesis failed, so the top's part does not run"; exit 1; }; \
	$(call beside,signoff-ldu_link,signoff run signoff/ldu_link.toml -j 4 --record --out build/signoff/ldu_link) \
	$(MAKE) -j1 final-top || top=failed; \
	wait; tail -2 build/logs/signoff-ldu_link.log; $(call beside_status,signoff-ldu_link); \
	[ -z "$$top" ] || { echo "signoff: the top's flow failed, so neither its sign-off nor the checks on its final database run"; exit 1; }; \
	$(call beside,checks,$(MAKE) -k -j3 CHECK_JOBS=2 check-floorplan checks gds-check scan-stitch-check scan-sim mbist-sim $(FINAL_CHECKS)) \
	signoff run signoff/duddon_ldu.toml -j $(JOBS) --record --out build/signoff/duddon_ldu || status=1; \
	wait; $(call beside_status,checks); \
	exit $$status

# Layout pictures of the README, from each level's final GDS
picture: picture-top picture-link

# The test command of the README, run by CI on every landing
ci: test-model
	$(MAKE) -j 3 --output-sync=target bench-link bench-top ci-layout
