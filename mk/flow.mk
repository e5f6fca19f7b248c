# Physical design of both levels with OpenROAD-flow-scripts
#
# A stage runs again only when the content of its inputs changes: each stage keeps the hash of its inputs
# (files, the previous stage's hash and its own command line) in build/LEVEL/stamps/ and skips when it matches.

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
OPENROAD ?= openroad

# DFFHQx4 has no scan twin, so synthesis must not use it. The platform assigns DONT_USE_CELLS outright,
# so the list goes on make's command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) PROJECT_DIR=$(CURDIR) NUM_CORES=$(FLOW_CORES) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)'

design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# Synthesis reads the ICG view of the clock gate in place of its RTL model
synth_files = $(abspath $(filter-out rtl/ldu_clock_gate.sv,$(1)) flow/ldu_clock_gate_icg.v)

# $(1) stamp, $(2) input files, $(3) command; the command line itself is part of the key
define keyed
	@mkdir -p $(dir $(1)); \
	key=$$( { sha256sum $(2) | cut -c1-64; echo '$(subst ','"'"',$(3))'; } | sha256sum | cut -c1-16 ) || exit 1; \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$key" ]; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  start=$$(date +%s); \
	  ( $(3) ) || exit 1; \
	  echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s"; \
	  echo $$key > $(1); \
	fi
endef

# Placed timing in each mode that has a constraints file (only the flow SDC until they exist)
# $(1) environment, $(2) constraints folder, $(3) output folder
modes_of = $(if $(wildcard $(1)/func.sdc),func shift capture mbist,flow)
placed_timing = modes="$(call modes_of,$(2))"; \
  for mode in $$modes; do \
    $(1) MODE=$$mode $(OPENROAD) -exit -no_splash -threads $(FLOW_CORES) flow/placed_timing.tcl \
      > $(3)/timing_$$mode.log 2>&1 || { tail $(3)/timing_$$mode.log; exit 1; }; \
  done; \
  { echo "mode     setup WNS   setup TNS  failing  hold WNS   (ps, SS, placement parasitics, ideal clocks)"; \
    for mode in $$modes; do cat $(3)/timing/$$mode.txt; done; cat $(3)/timing/cells.txt; } \
  | tee $(3)/placed_timing.txt

.PHONY: synth-link floorplan-link place-link abstract-link synth-top floorplan-top place-top ci-flow check-floorplan

# ldu_link
LINK_BUILD := $(CURDIR)/build/ldu_link
LINK_RESULTS := $(LINK_BUILD)/results/asap7/ldu_link/base
LINK_OUT := $(LINK_BUILD)/out
LINK_STAMPS := $(LINK_BUILD)/stamps
LINK_RTL ?= $(call design_files,ldu_link)
LINK_SDC ?= constraints/ldu_link/flow.sdc
LINK_CONFIG := flow/ldu_link/config.mk
LINK_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
ORFS_LINK = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(LINK_CONFIG) WORK_HOME=$(LINK_BUILD) \
            VERILOG_FILES='$(call synth_files,$(LINK_RTL))' SDC_FILE=$(abspath $(LINK_SDC))

LINK_SYNTH_INPUTS = $(LINK_RTL) flow/ldu_clock_gate_icg.v $(LINK_CONFIG) $(LINK_SDC)
LINK_SYNTH = $(ORFS_LINK) clean_synth && $(ORFS_LINK) synth && mkdir -p $(LINK_OUT) && \
             cp $(LINK_RESULTS)/1_2_yosys.v $(LINK_OUT)/synth.v && \
             $(PYTHON) flow/synth_cells.py $(LINK_BUILD)/reports/asap7/ldu_link/base/synth_stat.txt \
             | tee $(LINK_OUT)/synth_cells.txt

synth-link:
	$(call keyed,$(LINK_STAMPS)/synth,$(LINK_SYNTH_INPUTS),$(LINK_SYNTH))

LINK_FLOORPLAN_INPUTS = $(LINK_STAMPS)/synth flow/ldu_link/floorplan.py flow/floorplan_common.py \
                        flow/scan_insert.tcl $(LINK_CONFIG)
LINK_FLOORPLAN = $(OPENROAD) -exit -no_splash -python flow/ldu_link/floorplan.py \
                   $(LINK_RESULTS)/1_synth.odb $(LINK_BUILD)/floorplan && \
                 $(ORFS_LINK) do-floorplan && cp $(LINK_RESULTS)/2_floorplan.odb $(LINK_OUT)/floorplan.odb

floorplan-link: synth-link
	$(call keyed,$(LINK_STAMPS)/floorplan,$(LINK_FLOORPLAN_INPUTS),$(LINK_FLOORPLAN))

FLOW_ENV_LINK = env FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL=ldu_link \
                DATABASE=$(LINK_OUT)/placed.odb OUT_DIR=$(LINK_OUT) CONSTRAINTS=constraints/ldu_link \
                FLOW_SDC=$(abspath $(LINK_SDC)) MACRO_LIBS="$(LINK_MACRO_LIBS)"

LINK_PLACE_INPUTS = $(LINK_STAMPS)/floorplan flow/repair_setup.tcl flow/release_keepouts.tcl $(LINK_CONFIG)
LINK_PLACE = $(ORFS_LINK) do-place && cp $(LINK_RESULTS)/3_place.odb $(LINK_OUT)/placed.odb
LINK_TIMING_INPUTS = $(LINK_STAMPS)/place flow/placed_timing.tcl flow/open_clock_gates.tcl flow/read_libs.tcl $(wildcard constraints/ldu_link/*.sdc)
LINK_TIMING = $(call placed_timing,$(FLOW_ENV_LINK),constraints/ldu_link,$(LINK_OUT))

place-link: floorplan-link
	$(call keyed,$(LINK_STAMPS)/place,$(LINK_PLACE_INPUTS),$(LINK_PLACE))
	$(call keyed,$(LINK_STAMPS)/placed_timing,$(LINK_TIMING_INPUTS),$(LINK_TIMING))

# Timing view and abstract of the placed partition, for the top until the routed one exists
LINK_ABSTRACT = $(FLOW_ENV_LINK) LDU_TIMING_VIEW=1 $(OPENROAD) -exit -no_splash flow/write_views.tcl

abstract-link: place-link
	$(call keyed,$(LINK_STAMPS)/abstract,$(LINK_STAMPS)/place flow/write_views.tcl $(LINK_SDC),$(LINK_ABSTRACT))

# CI: the partition through global placement, then the checks that a landing must pass
LINK_GLOBAL_PLACE = $(ORFS_LINK) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
                    cp $(LINK_RESULTS)/3_3_place_gp.odb $(LINK_OUT)/global_placed.odb

ci-flow: floorplan-link
	$(call keyed,$(LINK_STAMPS)/global_place,$(LINK_STAMPS)/floorplan $(LINK_CONFIG),$(LINK_GLOBAL_PLACE))
	@for mode in $(call modes_of,constraints/ldu_link); do \
	  $(FLOW_ENV_LINK) DATABASE=$(LINK_OUT)/global_placed.odb MODE=$$mode $(OPENROAD) -exit -no_splash \
	    -threads $(FLOW_CORES) scripts/flow_checks.tcl > $(LINK_OUT)/checks_$$mode.log 2>&1; \
	  status=$$?; grep -h "flow-checks" $(LINK_OUT)/checks_$$mode.log || tail -5 $(LINK_OUT)/checks_$$mode.log; \
	  [ $$status = 0 ] || { echo "ci-flow: ldu_link fails its landing checks in mode $$mode"; exit 1; }; \
	done

check-floorplan: ci-flow
	$(OPENROAD) -exit -no_splash -python scripts/check_floorplan.py ldu_link $(LINK_OUT)/global_placed.odb
	@if [ -f build/duddon_ldu/out/placed.odb ]; then \
	  $(OPENROAD) -exit -no_splash -python scripts/check_floorplan.py duddon_ldu build/duddon_ldu/out/placed.odb; \
	else echo "check-floorplan: duddon_ldu has no placed database yet, not checked"; fi

$(LINK_OUT)/placed.odb: place-link ;
$(LINK_OUT)/synth.v: synth-link ;
