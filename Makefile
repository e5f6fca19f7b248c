# Duddon-LDU build. Each stage writes under build/ (a link to a cache
# folder on the build machine); `make signoff` rebuilds every level.

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8

.PHONY: all ci test-model bench-link bench-top early-link early-top signoff help

all: place-link place-top

-include mk/*.mk

# Reference model self-test
test-model:
	$(PYTHON) model/test_ldu_ref.py

# Specification checks of the sign-off tool on RTL and benches
bench-link:
	signoff run signoff/ldu_link.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/ldu_link.bench

bench-top:
	signoff run signoff/duddon_ldu.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/duddon_ldu.bench

# Constraints and taps before routing
early-link: build/ldu_link/out/placed.odb
	signoff run signoff/ldu_link.toml -j $(JOBS) --early build/ldu_link/out/placed.odb

early-top: build/duddon_ldu/out/synth.v
	signoff run signoff/duddon_ldu.toml -j $(JOBS) --early build/duddon_ldu/out/synth.v

# The test command of the README, run by CI on every landing
ci: test-model bench-link bench-top ci-flow check-floorplan early-link early-top
