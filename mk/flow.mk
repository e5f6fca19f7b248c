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

# Timing after the tree in each mode at SS and FF, one session a corner, with the extracted parasitics once
# routed. $(1) environment with DATABASE and TREE_BUILT or SPEF, $(2) constraints folder, $(3) output
# folder, $(4) tag
tree_timing = modes="$(call modes_of,$(2))"; \
  for corner in SS FF; do for mode in $$modes; do \
    $(1) MODE=$$mode LIB_CORNER=$$corner TIMING_TAG=$(4)_$$corner $(OPENROAD) -exit -no_splash \
      -threads $(FLOW_CORES) flow/placed_timing.tcl > $(3)/timing_$(4)_$${corner}_$$mode.log 2>&1 \
      || { tail $(3)/timing_$(4)_$${corner}_$$mode.log; exit 1; }; \
  done; done; \
  { echo "mode     setup WNS   setup TNS  failing  hold WNS   (ps, $(4), propagated clocks)"; \
    for corner in SS FF; do echo "$$corner"; for mode in $$modes; do cat $(3)/timing/$${mode}_$(4)_$$corner.txt; done; done; \
    cat $(3)/timing/cells_$(4)_SS.txt; } | tee $(3)/timing_$(4).txt

.PHONY: synth-link floorplan-link place-link abstract-link global-place-link ci-flow check-floorplan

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
            VERILOG_FILES='$(call synth_files,$(LINK_RTL))' SDC_FILE=$(abspath $(LINK_SDC)) \
            LDU_FLOW_SDC=$(abspath $(LINK_SDC))

LINK_SYNTH_INPUTS = $(LINK_RTL) flow/ldu_clock_gate_icg.v $(LINK_CONFIG) $(LINK_SDC)
LINK_SYNTH = $(ORFS_LINK) clean_synth && $(ORFS_LINK) synth && mkdir -p $(LINK_OUT) && \
             cp $(LINK_RESULTS)/1_2_yosys.v $(LINK_OUT)/synth.v && \
             $(PYTHON) flow/synth_cells.py $(LINK_BUILD)/reports/asap7/ldu_link/base/synth_stat.txt \
             | tee $(LINK_OUT)/synth_cells.txt

synth-link:
	$(call keyed,$(LINK_STAMPS)/synth,$(LINK_SYNTH_INPUTS),$(LINK_SYNTH))

LINK_FLOORPLAN_INPUTS = $(LINK_STAMPS)/synth flow/ldu_link/floorplan.py flow/floorplan_common.py \
                        flow/scan_insert.tcl flow/ldu_link/pdn.tcl $(LINK_CONFIG)
LINK_FLOORPLAN = $(OPENROAD) -exit -no_splash -python flow/ldu_link/floorplan.py \
                   $(LINK_RESULTS)/1_synth.odb $(LINK_BUILD)/floorplan && \
                 $(ORFS_LINK) do-floorplan && cp $(LINK_RESULTS)/2_floorplan.odb $(LINK_OUT)/floorplan.odb

floorplan-link: synth-link
	$(call keyed,$(LINK_STAMPS)/floorplan,$(LINK_FLOORPLAN_INPUTS),$(LINK_FLOORPLAN))

# Global placement, for CI and for the rest of placement. The scan chains are stitched at its end.
scan_check = { $(OPENROAD) -exit -no_splash -python scripts/scan_check.py $(1) --chains 4 --json $(2) \
               > $(basename $(2)).log 2>&1 || { cat $(basename $(2)).log; exit 1; }; tail -3 $(basename $(2)).log; }
LINK_GLOBAL_PLACE = $(ORFS_LINK) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
                    cp $(LINK_RESULTS)/3_3_place_gp.odb $(LINK_OUT)/global_placed.odb && \
                    $(call scan_check,$(LINK_OUT)/global_placed.odb,$(LINK_OUT)/chains_global_placed.json)

global-place-link: floorplan-link
	$(call keyed,$(LINK_STAMPS)/global_place,$(LINK_STAMPS)/floorplan $(LINK_CONFIG) flow/scan_stitch.tcl,$(LINK_GLOBAL_PLACE))

FLOW_ENV_LINK = env FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL=ldu_link \
                DATABASE=$(LINK_OUT)/placed.odb OUT_DIR=$(LINK_OUT) CONSTRAINTS=constraints/ldu_link \
                FLOW_SDC=$(abspath $(LINK_SDC)) MACRO_LIBS="$(LINK_MACRO_LIBS)"

LINK_PLACE_INPUTS = $(LINK_STAMPS)/global_place flow/repair_setup.tcl flow/release_keepouts.tcl $(LINK_CONFIG)
LINK_PLACE = $(ORFS_LINK) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
             cp $(LINK_RESULTS)/3_place.odb $(LINK_OUT)/placed.odb
LINK_TIMING_INPUTS = $(LINK_STAMPS)/place flow/placed_timing.tcl flow/open_clock_gates.tcl flow/read_libs.tcl $(wildcard constraints/ldu_link/*.sdc)
LINK_TIMING = $(call placed_timing,$(FLOW_ENV_LINK),constraints/ldu_link,$(LINK_OUT))

place-link: global-place-link
	$(call keyed,$(LINK_STAMPS)/place,$(LINK_PLACE_INPUTS),$(LINK_PLACE))
	$(call keyed,$(LINK_STAMPS)/placed_timing,$(LINK_TIMING_INPUTS),$(LINK_TIMING))

# Abstract and timing views (SS, TT, FF) of the placed partition, for early work on the top. They go to
# their own folder (TOP_LINK_VIEWS=build/ldu_link/abstract), never over the final views that the top takes.
LINK_ABSTRACT_INPUTS = $(LINK_STAMPS)/place flow/write_views.tcl flow/read_libs.tcl $(LINK_SDC)
LINK_ABSTRACT = mkdir -p $(LINK_BUILD)/abstract && for corner in SS TT FF; do \
                  $(FLOW_ENV_LINK) OUT_DIR=$(LINK_BUILD)/abstract LDU_TIMING_VIEW=1 LIB_CORNER=$$corner \
                    $(OPENROAD) -exit -no_splash flow/write_views.tcl || exit 1; \
                done

abstract-link: place-link
	$(call keyed,$(LINK_STAMPS)/abstract,$(LINK_ABSTRACT_INPUTS),$(LINK_ABSTRACT))

# CI: the partition through global placement, then the checks that a landing must pass
ci-flow: global-place-link
	@for mode in $(call modes_of,constraints/ldu_link); do \
	  $(FLOW_ENV_LINK) DATABASE=$(LINK_OUT)/global_placed.odb MODE=$$mode $(OPENROAD) -exit -no_splash \
	    -threads $(FLOW_CORES) scripts/flow_checks.tcl > $(LINK_OUT)/checks_$$mode.log 2>&1; \
	  status=$$?; grep -h "flow-checks" $(LINK_OUT)/checks_$$mode.log || tail -5 $(LINK_OUT)/checks_$$mode.log; \
	  [ $$status = 0 ] || { echo "ci-flow: ldu_link fails its landing checks in mode $$mode"; exit 1; }; \
	done

# The partition after global placement, as CI has it, and each level's detailed placement where it exists
check-floorplan: global-place-link
	$(OPENROAD) -exit -no_splash -python scripts/check_floorplan.py ldu_link $(LINK_OUT)/global_placed.odb
	@for level in ldu_link duddon_ldu; do \
	  if [ -f build/$$level/out/placed.odb ]; then \
	    $(OPENROAD) -exit -no_splash -python scripts/check_floorplan.py $$level build/$$level/out/placed.odb \
	      || exit 1; \
	  else echo "check-floorplan: $$level has no placed database, not checked"; fi; \
	done

$(LINK_OUT)/placed.odb: place-link ;
$(LINK_OUT)/synth.v: synth-link ;

# Clock tree, routing, GDS, ECO and final database of ldu_link, each stage keyed on the one before
.PHONY: cts-link route-link gds-link eco-link eco2-link eco3-link eco4-link final-link views-link

LINK_ECO_RESULTS := $(LINK_BUILD)/results/asap7/ldu_link/eco
FLOW_ENV_LINK_CTS = $(FLOW_ENV_LINK) DATABASE=$(LINK_OUT)/cts.odb
LINK_LATE_INPUTS = $(LINK_CONFIG) flow/ldu_link/layout.mk

LINK_CTS_INPUTS = $(LINK_STAMPS)/place $(LINK_LATE_INPUTS) flow/ldu_link/cts_pre.tcl flow/ldu_link/cts_post.tcl \
                  flow/ldu_link/clock_report.tcl $(LINK_SDC)
LINK_CTS = $(ORFS_LINK) do-cts && cp $(LINK_RESULTS)/4_cts.odb $(LINK_OUT)/cts.odb && \
           $(FLOW_ENV_LINK_CTS) LIB_CORNER=TT $(OPENROAD) -exit -no_splash flow/ldu_link/clock_report.tcl \
             > $(LINK_OUT)/clock_cts.log 2>&1 && cat $(LINK_OUT)/clock_cts.txt

LINK_CTS_TIMING = $(call tree_timing,$(FLOW_ENV_LINK_CTS) TREE_BUILT=1,constraints/ldu_link,$(LINK_OUT),cts)

cts-link: place-link
	$(call keyed,$(LINK_STAMPS)/cts,$(LINK_CTS_INPUTS),$(LINK_CTS))
	$(call keyed,$(LINK_STAMPS)/cts_timing,$(LINK_STAMPS)/cts flow/placed_timing.tcl $(wildcard constraints/ldu_link/*.sdc),$(LINK_CTS_TIMING))

LINK_ROUTE = $(ORFS_LINK) do-route && cp $(LINK_RESULTS)/5_route.odb $(LINK_OUT)/routed.odb

route-link: cts-link
	$(call keyed,$(LINK_STAMPS)/route,$(LINK_STAMPS)/cts $(LINK_LATE_INPUTS),$(LINK_ROUTE))

# Final report (extraction, one SPEF, IR drop) and GDS of the routed database, before the ECO
LINK_GDS = $(ORFS_LINK) do-finish do-gds && \
           for kind in odb gds v spef; do cp $(LINK_RESULTS)/6_final.$$kind $(LINK_OUT)/routed.$$kind || exit 1; done

gds-link: route-link
	$(call keyed,$(LINK_STAMPS)/gds,$(LINK_STAMPS)/route $(LINK_LATE_INPUTS),$(LINK_GDS))

# ECO on the routed database with its extracted parasitics at both corners; it writes the fill stage of the
# flow variant eco, which the second round (eco2-link) takes on
LINK_ECO = mkdir -p $(LINK_ECO_RESULTS) && \
           $(FLOW_ENV_LINK) DATABASE=$(LINK_OUT)/routed.odb SPEF=$(LINK_OUT)/routed.spef \
             ECO_OUTPUT=$(LINK_ECO_RESULTS)/6_1_fill ECO_REPORT=$(LINK_OUT)/eco.txt \
             $(OPENROAD) -exit -no_splash -threads $(FLOW_CORES) flow/ldu_link/eco.tcl \
             > $(LINK_OUT)/eco.log 2>&1 || { tail -30 $(LINK_OUT)/eco.log; exit 1; }; cat $(LINK_OUT)/eco.txt

eco-link: gds-link
	$(call keyed,$(LINK_STAMPS)/eco,$(LINK_STAMPS)/gds flow/ldu_link/eco.tcl flow/eco_route.tcl flow/read_libs.tcl $(LINK_SDC),$(LINK_ECO))

# Second ECO round, on the first round's database with its own extraction, written as the flow variant eco2.
# Slew passes follow, each on the extraction of the database before it, until no pin is over the pass's
# threshold. The fourth pass only judges, and its pins stay in eco2.txt as known misses.
LINK_ECO2_RESULTS := $(LINK_BUILD)/results/asap7/ldu_link/eco2
LINK_ECO2_ENV = $(FLOW_ENV_LINK) ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 ECO_REPORT=$(LINK_OUT)/eco2.txt
LINK_ECO2 = mkdir -p $(LINK_ECO2_RESULTS) && \
            $(FLOW_ENV_LINK) DATABASE=$(LINK_ECO_RESULTS)/6_1_fill.odb SPEF=$(LINK_ECO2_RESULTS)/eco1.spef \
              $(OPENROAD) -exit -no_splash -threads $(FLOW_CORES) flow/eco_extract.tcl \
              > $(LINK_OUT)/eco_extract.log 2>&1 || { tail -30 $(LINK_OUT)/eco_extract.log; exit 1; }; \
            $(LINK_ECO2_ENV) DATABASE=$(LINK_ECO_RESULTS)/6_1_fill.odb SPEF=$(LINK_ECO2_RESULTS)/eco1.spef \
              ECO_OUTPUT=$(LINK_ECO2_RESULTS)/repair \
              $(OPENROAD) -exit -no_splash -threads $(FLOW_CORES) flow/eco_repair.tcl \
              > $(LINK_OUT)/eco2.log 2>&1 || { tail -30 $(LINK_OUT)/eco2.log; exit 1; }; \
            database=$(LINK_ECO2_RESULTS)/repair; \
            for pass in 1 2 3 4; do \
              $(FLOW_ENV_LINK) DATABASE=$$database.odb SPEF=$$database.spef \
                $(OPENROAD) -exit -no_splash -threads $(FLOW_CORES) flow/eco_extract.tcl \
                > $(LINK_OUT)/eco2_extract_$$pass.log 2>&1 || { tail -30 $(LINK_OUT)/eco2_extract_$$pass.log; exit 1; }; \
              $(LINK_ECO2_ENV) DATABASE=$$database.odb SPEF=$$database.spef SLEW_REPAIR=$$([ $$pass = 4 ] && echo 0 || echo 1) \
                ECO_OUTPUT=$(LINK_ECO2_RESULTS)/slew$$pass \
                $(OPENROAD) -exit -no_splash -threads $(FLOW_CORES) flow/eco_slew.tcl > $(LINK_OUT)/eco2_slew_$$pass.log 2>&1; \
              status=$$?; \
              [ $$status = 3 ] && break; \
              [ $$status = 0 ] || { tail -30 $(LINK_OUT)/eco2_slew_$$pass.log; exit 1; }; \
              [ $$pass = 4 ] && break; \
              database=$(LINK_ECO2_RESULTS)/slew$$pass; \
            done; \
            cp $$database.odb $(LINK_ECO2_RESULTS)/6_1_fill.odb && cp $$database.sdc $(LINK_ECO2_RESULTS)/6_1_fill.sdc && \
            cat $(LINK_OUT)/eco2.txt

eco2-link: eco-link
	$(call keyed,$(LINK_STAMPS)/eco2,$(LINK_STAMPS)/eco flow/eco_extract.tcl flow/eco_repair.tcl flow/eco_slew.tcl flow/eco_route.tcl flow/read_libs.tcl $(LINK_SDC),$(LINK_ECO2))

# Third round, on the second round's database with its own extraction, written as the flow variant eco3:
# round-one clock buffers with a late register are fed one level up their tree, and input ports that miss
# lose the buffer chain in front of their input buffer or get delay cells beside it (flow/ldu_link/eco3.tcl)
LINK_ECO3_RESULTS := $(LINK_BUILD)/results/asap7/ldu_link/eco3
LINK_ECO3 = mkdir -p $(LINK_ECO3_RESULTS) && \
            $(FLOW_ENV_LINK) DATABASE=$(LINK_ECO2_RESULTS)/6_1_fill.odb SPEF=$(LINK_ECO3_RESULTS)/eco2.spef \
              $(OPENROAD) -exit -no_splash -threads $(FLOW_CORES) flow/eco_extract.tcl \
              > $(LINK_OUT)/eco3_extract.log 2>&1 || { tail -30 $(LINK_OUT)/eco3_extract.log; exit 1; }; \
            $(FLOW_ENV_LINK) ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 ECO_REPORT=$(LINK_OUT)/eco3.txt \
              DATABASE=$(LINK_ECO2_RESULTS)/6_1_fill.odb SPEF=$(LINK_ECO3_RESULTS)/eco2.spef \
              ECO_OUTPUT=$(LINK_ECO3_RESULTS)/6_1_fill \
              $(OPENROAD) -exit -no_splash -threads $(FLOW_CORES) flow/ldu_link/eco3.tcl \
              > $(LINK_OUT)/eco3.log 2>&1 || { tail -30 $(LINK_OUT)/eco3.log; exit 1; }; \
            cat $(LINK_OUT)/eco3.txt

eco3-link: eco2-link
	$(call keyed,$(LINK_STAMPS)/eco3,$(LINK_STAMPS)/eco2 flow/eco_extract.tcl flow/ldu_link/eco3.tcl flow/eco_route.tcl flow/read_libs.tcl $(LINK_SDC),$(LINK_ECO3))

# Fourth round, on the third round's database with its own extraction, written as the flow variant eco4:
# leaves of the clock tree that drive port registers more than 42 ps before the mean arrival get a buffer
# stage below them, and data inputs on them with little hold slack a delay cell (flow/ldu_link/eco4.tcl)
LINK_ECO4_RESULTS := $(LINK_BUILD)/results/asap7/ldu_link/eco4
LINK_ECO4 = mkdir -p $(LINK_ECO4_RESULTS) && \
            $(FLOW_ENV_LINK) DATABASE=$(LINK_ECO3_RESULTS)/6_1_fill.odb SPEF=$(LINK_ECO4_RESULTS)/eco3.spef \
              $(OPENROAD) -exit -no_splash -threads $(FLOW_CORES) flow/eco_extract.tcl \
              > $(LINK_OUT)/eco4_extract.log 2>&1 || { tail -30 $(LINK_OUT)/eco4_extract.log; exit 1; }; \
            $(FLOW_ENV_LINK) PHASE=select SELECTION=$(LINK_OUT)/eco4_selection.txt \
              DATABASE=$(LINK_ECO3_RESULTS)/6_1_fill.odb SPEF=$(LINK_ECO4_RESULTS)/eco3.spef \
              $(OPENROAD) -exit -no_splash -threads $(FLOW_CORES) flow/ldu_link/eco4.tcl \
              > $(LINK_OUT)/eco4_select.log 2>&1 || { tail -30 $(LINK_OUT)/eco4_select.log; exit 1; }; \
            $(FLOW_ENV_LINK) PHASE=edit SELECTION=$(LINK_OUT)/eco4_selection.txt ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 \
              ECO_REPORT=$(LINK_OUT)/eco4.txt ECO_OUTPUT=$(LINK_ECO4_RESULTS)/6_1_fill \
              DATABASE=$(LINK_ECO3_RESULTS)/6_1_fill.odb SPEF=$(LINK_ECO4_RESULTS)/eco3.spef \
              $(OPENROAD) -exit -no_splash -threads $(FLOW_CORES) flow/ldu_link/eco4.tcl \
              > $(LINK_OUT)/eco4.log 2>&1 || { tail -30 $(LINK_OUT)/eco4.log; exit 1; }; \
            cat $(LINK_OUT)/eco4.txt

eco4-link: eco3-link
	$(call keyed,$(LINK_STAMPS)/eco4,$(LINK_STAMPS)/eco3 flow/eco_extract.tcl flow/ldu_link/eco4.tcl flow/eco_route.tcl flow/read_libs.tcl flow/open_clock_gates.tcl $(LINK_SDC) constraints/ldu_link/func.sdc,$(LINK_ECO4))

LINK_FINAL = cp $(LINK_ECO4_RESULTS)/6_1_fill.sdc $(LINK_ECO4_RESULTS)/6_final.sdc && \
             $(ORFS_LINK) FLOW_VARIANT=eco4 do-6_report do-gds && \
             for kind in odb gds v spef; do cp $(LINK_ECO4_RESULTS)/6_final.$$kind $(LINK_OUT)/final.$$kind || exit 1; done && \
             $(call scan_check,$(LINK_OUT)/final.odb,$(LINK_OUT)/chains_final.json) && \
             $(FLOW_ENV_LINK) DATABASE=$(LINK_OUT)/final.odb SPEF=$(LINK_OUT)/final.spef LIB_CORNER=TT \
               $(OPENROAD) -exit -no_splash flow/ldu_link/clock_report.tcl > $(LINK_OUT)/clock_final.log 2>&1 && \
             cat $(LINK_OUT)/clock_final.txt && \
             $(call tree_timing,$(FLOW_ENV_LINK) DATABASE=$(LINK_OUT)/final.odb SPEF=$(LINK_OUT)/final.spef,constraints/ldu_link,$(LINK_OUT),final)

final-link: eco4-link
	$(call keyed,$(LINK_STAMPS)/final,$(LINK_STAMPS)/eco4 flow/ldu_link/clock_report.tcl flow/placed_timing.tcl $(wildcard constraints/ldu_link/*.sdc),$(LINK_FINAL))

# Abstract and timing views of the final database, one session a corner
LINK_VIEWS = for corner in SS TT FF; do \
               $(FLOW_ENV_LINK) DATABASE=$(LINK_OUT)/final.odb SPEF=$(LINK_OUT)/final.spef LDU_TIMING_VIEW=1 \
                 LIB_CORNER=$$corner $(OPENROAD) -exit -no_splash flow/write_views.tcl \
                 > $(LINK_OUT)/views_$$corner.log 2>&1 || { tail $(LINK_OUT)/views_$$corner.log; exit 1; }; \
             done

views-link: final-link
	$(call keyed,$(LINK_STAMPS)/views,$(LINK_STAMPS)/final flow/write_views.tcl flow/read_libs.tcl $(LINK_SDC),$(LINK_VIEWS))

$(LINK_OUT)/final.odb $(LINK_OUT)/final.gds: final-link ;
