# duddon_ldu: synthesis with the partition as a black box, floorplan, placement, clock tree, routing, GDS,
# ECO and the final database
#
# The partition enters by the abstract (TOP_LINK_LEF) and timing views (TOP_LINK_LIB at the slow corner,
# TOP_LINK_LIB_FF at the fast one) of its final database, which every stage after synthesis reads, so the
# top's floorplan waits for views-link. TOP_LINK_VIEWS names another folder of timing views written by
# flow/write_views.tcl, such as the placed partition's (make abstract-link).

TOP_BUILD := $(CURDIR)/build/duddon_ldu
# Threads of the top's stages after synthesis. They run beside the partition's sign-off (4 threads) and then
# alone, so 11 keeps the 15 cores busy without more threads than cores; synthesis, which runs beside the
# partition's flow (8), keeps FLOW_CORES. Each stage's key holds its command line, so a change of count
# rebuilds the top from its floorplan.
TOP_CORES ?= 11
TOP_RESULTS = $(TOP_BUILD)/results/asap7/duddon_ldu/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/duddon_ldu/base
TOP_OUT = $(TOP_BUILD)/out
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_RTL ?= $(call design_files,duddon_ldu)
TOP_SDC ?= constraints/duddon_ldu/flow.sdc
TOP_CONFIG := flow/duddon_ldu/config.mk
TOP_LINK_LEF := $(LINK_OUT)/ldu_link.lef
TOP_LINK_VIEWS ?= $(LINK_OUT)
TOP_LINK_LIB := $(wildcard $(TOP_LINK_VIEWS)/ldu_link_ss.lib)

# Lengths of the partition's four scan chains, from its own chain check after global placement
TOP_LINK_CHAINS := $(LINK_OUT)/chains_global_placed.json
TOP_LINK_SCAN_DB := $(firstword $(wildcard $(LINK_OUT)/final.odb) $(LINK_OUT)/placed.odb)

# The partition's GDS is merged once its final database has one
TOP_LINK_GDS := $(wildcard $(LINK_OUT)/final.gds)
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
GDS_LIBRARY = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TOP_SCAN_LENGTHS = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(str(c["flops"]) for c in json.load(open(sys.argv[1]))["chains"]))' $(TOP_LINK_CHAINS) 2>/dev/null)

# Synthesis takes nothing of the partition, so that its key stays the same before and after the partition
# is built (make signoff synthesizes the top beside the partition's flow)
ORFS_TOP_SYNTH = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
                 VERILOG_FILES='$(call synth_files,$(TOP_RTL))' SDC_FILE=$(abspath $(TOP_SDC)) \
                 LDU_FLOW_SDC=$(abspath $(TOP_SDC))
ORFS_TOP = $(subst NUM_CORES=$(FLOW_CORES),NUM_CORES=$(TOP_CORES),$(ORFS_TOP_SYNTH)) LINK_LEF=$(abspath $(TOP_LINK_LEF)) \
           SCAN_PARTITION_LENGTHS='$(TOP_SCAN_LENGTHS)' LINK_GDS='$(TOP_LINK_GDS)'

# Synthesis
# Only the netlist: the partition's views are not needed until the floorplan, so that CI can take synth.v
# without placing the partition. The partition's Liberty must stay out of Yosys anyway, which would take the
# cell from it and then reject the parameters that the black box keeps on every instance, before
# flow/duddon_ldu/synth_blackbox.tcl can strip them.
TOP_SYNTH_INPUTS = $(TOP_RTL) flow/ldu_clock_gate_icg.v flow/duddon_ldu/synth_blackbox.tcl $(TOP_CONFIG) $(TOP_SDC)
TOP_SYNTH = $(ORFS_TOP_SYNTH) LINK_LEF= LINK_LIB= clean_synth && \
            $(ORFS_TOP_SYNTH) LINK_LEF= LINK_LIB= $(TOP_RESULTS)/1_2_yosys.v && mkdir -p $(TOP_OUT) && \
            cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_OUT)/synth.v && \
            $(PYTHON) flow/synth_cells.py $(TOP_REPORTS)/synth_stat.txt | tee $(TOP_OUT)/synth_cells.txt

synth-top:
	$(call keyed,$(TOP_STAMPS)/synth,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH))

# Floorplan: the netlist with the partition's abstract, then outline, partitions, keep-out, fence and pins
# from it, then the ORFS floorplan stages with the scan swap as their last step
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth flow/duddon_ldu/floorplan.py flow/floorplan_common.py \
                       flow/duddon_ldu/pdn.tcl flow/scan_insert.tcl $(TOP_CONFIG) $(TOP_LINK_LEF) $(TOP_LINK_LIB)
TOP_FLOORPLAN = $(ORFS_TOP) LINK_LIB='$(abspath $(TOP_LINK_LIB))' do-1_synth && \
                $(OPENROAD) -exit -no_splash -python flow/duddon_ldu/floorplan.py \
                  $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/floorplan && \
                $(ORFS_TOP) LINK_LIB='$(abspath $(TOP_LINK_LIB))' do-floorplan && \
                cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_OUT)/floorplan.odb

floorplan-top: synth-top $(TOP_LINK_LEF)
	$(call keyed,$(TOP_STAMPS)/floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_FLOORPLAN))

# Placement, then timing in every mode at SS
FLOW_ENV_TOP = env FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEVEL=duddon_ldu \
               DATABASE=$(TOP_OUT)/placed.odb OUT_DIR=$(TOP_OUT) CONSTRAINTS=constraints/duddon_ldu \
               FLOW_SDC=$(abspath $(TOP_SDC)) MACRO_LIBS="$(abspath $(TOP_LINK_LIB))"

# The chains are stitched at the end of global placement and checked on the placed database with the
# partition's chains behind them.
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan flow/repair_setup.tcl flow/scan_stitch.tcl $(TOP_CONFIG) \
                   $(TOP_LINK_LIB) $(TOP_LINK_CHAINS)
TOP_PLACE = test -n '$(TOP_SCAN_LENGTHS)' && \
            $(ORFS_TOP) LINK_LIB='$(abspath $(TOP_LINK_LIB))' do-place && \
            cp $(TOP_RESULTS)/3_place.odb $(TOP_OUT)/placed.odb && \
            $(OPENROAD) -exit -no_splash -python scripts/scan_check.py $(TOP_OUT)/placed.odb --chains 32 \
              --partition $(TOP_LINK_SCAN_DB) --json $(TOP_OUT)/chains_placed.json \
              > $(TOP_OUT)/chains_placed.log 2>&1 || { tail -20 $(TOP_OUT)/chains_placed.log; exit 1; }; \
            tail -3 $(TOP_OUT)/chains_placed.log
TOP_TIMING_INPUTS = $(TOP_STAMPS)/place flow/placed_timing.tcl flow/open_clock_gates.tcl flow/read_libs.tcl \
                    $(wildcard constraints/duddon_ldu/*.sdc) $(TOP_LINK_LIB)
TOP_TIMING = $(call placed_timing,$(FLOW_ENV_TOP),constraints/duddon_ldu,$(TOP_OUT))

place-top: floorplan-top
	$(call keyed,$(TOP_STAMPS)/place,$(TOP_PLACE_INPUTS),$(TOP_PLACE))
	$(call keyed,$(TOP_STAMPS)/placed_timing,$(TOP_TIMING_INPUTS),$(TOP_TIMING))

# The top is built on the partition's final views
$(LINK_OUT)/ldu_link.lef: views-link ;

# Clock tree, routing, GDS, ECO and final database of duddon_ldu, each stage keyed on the one before
.PHONY: cts-top route-top gds-top eco-top eco2-top eco3-top final-top

TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/duddon_ldu/eco
TOP_LINK_LIB_FF := $(wildcard $(TOP_LINK_VIEWS)/ldu_link_ff.lib)
TOP_LATE_INPUTS = $(TOP_CONFIG) flow/duddon_ldu/layout.mk $(TOP_LINK_LIB) $(TOP_LINK_LIB_FF)
ORFS_TOP_LATE = $(ORFS_TOP) LINK_LIB='$(abspath $(TOP_LINK_LIB))'

# Timing after the tree at SS and FF, one session a corner, with the partition's view of that corner
# $(1) database, $(2) SPEF or empty, $(3) tag
top_tree_timing = modes="$(call modes_of,constraints/duddon_ldu)"; \
  for corner in SS FF; do \
    if [ $$corner = SS ]; then macro=$(abspath $(TOP_LINK_LIB)); else macro=$(abspath $(TOP_LINK_LIB_FF)); fi; \
    for mode in $$modes; do \
      $(FLOW_ENV_TOP) MACRO_LIBS=$$macro DATABASE=$(1) TREE_BUILT=1 $(if $(2),SPEF=$(2)) MODE=$$mode \
        LIB_CORNER=$$corner TIMING_TAG=$(3)_$$corner $(OPENROAD) -exit -no_splash -threads $(TOP_CORES) \
        flow/placed_timing.tcl > $(TOP_OUT)/timing_$(3)_$${corner}_$$mode.log 2>&1 \
        || { tail $(TOP_OUT)/timing_$(3)_$${corner}_$$mode.log; exit 1; }; \
    done; \
    $(FLOW_ENV_TOP) MACRO_LIBS=$$macro DATABASE=$(1) $(if $(2),SPEF=$(2)) LIB_CORNER=$$corner \
      $(OPENROAD) -exit -no_splash flow/duddon_ldu/clock_report.tcl > $(TOP_OUT)/clock_$(3)_$$corner.log 2>&1 \
      || { tail $(TOP_OUT)/clock_$(3)_$$corner.log; exit 1; }; \
  done; \
  { echo "mode     setup WNS   setup TNS  failing  hold WNS   (ps, $(3), propagated clocks)"; \
    for corner in SS FF; do echo "$$corner"; for mode in $$modes; do cat $(TOP_OUT)/timing/$${mode}_$(3)_$$corner.txt; done; done; \
    cat $(TOP_OUT)/timing/cells_$(3)_SS.txt; cat $(TOP_OUT)/clock_$(3)_SS.txt $(TOP_OUT)/clock_$(3)_FF.txt; } \
  | tee $(TOP_OUT)/timing_$(3).txt

TOP_CTS_INPUTS = $(TOP_STAMPS)/place $(TOP_LATE_INPUTS) flow/duddon_ldu/cts_pre.tcl flow/duddon_ldu/cts_post.tcl \
                 $(TOP_SDC)
TOP_CTS = $(ORFS_TOP_LATE) do-cts && cp $(TOP_RESULTS)/4_cts.odb $(TOP_OUT)/cts.odb
TOP_CTS_TIMING_INPUTS = $(TOP_STAMPS)/cts flow/placed_timing.tcl flow/duddon_ldu/clock_report.tcl \
                        $(wildcard constraints/duddon_ldu/*.sdc)

cts-top: place-top
	$(call keyed,$(TOP_STAMPS)/cts,$(TOP_CTS_INPUTS),$(TOP_CTS))
	$(call keyed,$(TOP_STAMPS)/cts_timing,$(TOP_CTS_TIMING_INPUTS),$(call top_tree_timing,$(TOP_OUT)/cts.odb,,cts))

# Global route (with antenna repair), detailed route and fill
TOP_ROUTE = $(ORFS_TOP_LATE) do-route && cp $(TOP_RESULTS)/5_route.odb $(TOP_OUT)/routed.odb

route-top: cts-top
	$(call keyed,$(TOP_STAMPS)/route,$(TOP_STAMPS)/cts $(TOP_LATE_INPUTS),$(TOP_ROUTE))

# Partition GDS merge
# The flow's GDS leaves ldu_link empty. A cell that both levels hold keeps one definition, and the report
# names the source of each. Without the partition's GDS the flow's GDS is taken as it is.
# $(1) GDS of the flow, $(2) merged GDS, $(3) report
top_gds_merge = $(if $(TOP_LINK_GDS),$(GDS_PYTHON) scripts/merge_gds.py $(1) $(TOP_LINK_GDS) $(2) --report $(3) \
                  --library $(GDS_LIBRARY),cp $(1) $(2))

# Final report (extraction, one SPEF, IR drop) and GDS of the routed database, before the ECO
TOP_GDS = $(ORFS_TOP_LATE) do-finish do-gds && \
          for kind in odb v spef; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_OUT)/routed.$$kind || exit 1; done && \
          $(call top_gds_merge,$(TOP_RESULTS)/6_final.gds,$(TOP_OUT)/routed.gds,$(TOP_OUT)/gds_merge_routed.txt)

gds-top: route-top
	$(call keyed,$(TOP_STAMPS)/gds,$(TOP_STAMPS)/route $(TOP_LATE_INPUTS) $(TOP_LINK_GDS) flow/duddon_ldu/mesh_rc.tcl scripts/merge_gds.py,$(TOP_GDS))

# ECO on the routed database with its extracted parasitics, one session a corner: the fast one lists the
# hold misses, the slow one repairs them with setup and slew. It writes the fill stage of the flow variant
# eco, even when it changes nothing, and final-top runs the final report and GDS from it.
TOP_ECO = mkdir -p $(TOP_ECO_RESULTS) && \
          $(FLOW_ENV_TOP) DATABASE=$(TOP_OUT)/routed.odb SPEF=$(TOP_OUT)/routed.spef \
            LIB_CORNER=FF MACRO_LIBS=$(abspath $(TOP_LINK_LIB_FF)) HOLD_MISSES_OUT=$(TOP_OUT)/eco_hold_misses.txt \
            $(OPENROAD) -exit -no_splash -threads $(TOP_CORES) flow/duddon_ldu/eco.tcl \
            > $(TOP_OUT)/eco_fast.log 2>&1 || { tail -30 $(TOP_OUT)/eco_fast.log; exit 1; }; \
          $(FLOW_ENV_TOP) DATABASE=$(TOP_OUT)/routed.odb SPEF=$(TOP_OUT)/routed.spef \
            LIB_CORNER=SS MACRO_LIBS=$(abspath $(TOP_LINK_LIB)) HOLD_MISSES=$(TOP_OUT)/eco_hold_misses.txt \
            ECO_OUTPUT=$(TOP_ECO_RESULTS)/6_1_fill ECO_REPORT=$(TOP_OUT)/eco.txt \
            $(OPENROAD) -exit -no_splash -threads $(TOP_CORES) flow/duddon_ldu/eco.tcl \
            > $(TOP_OUT)/eco.log 2>&1 || { tail -30 $(TOP_OUT)/eco.log; exit 1; }; cat $(TOP_OUT)/eco.txt

eco-top: gds-top
	$(call keyed,$(TOP_STAMPS)/eco,$(TOP_STAMPS)/gds flow/duddon_ldu/eco.tcl flow/eco_route.tcl flow/read_libs.tcl $(TOP_SDC),$(TOP_ECO))

# Second round, the same two sessions on the first round's database with its own extraction and no clock
# edits, written as the flow variant eco2. The first round's clock edits (clk_ring pin and delay buffers,
# slow clock pins) come after its fast session has listed the hold misses, so the hops behind them are
# repaired here (-10.8 ps at FF on one clk_ring scan hop in run R8).
TOP_ECO2_RESULTS := $(TOP_BUILD)/results/asap7/duddon_ldu/eco2
TOP_ECO2 = mkdir -p $(TOP_ECO2_RESULTS) && \
           $(FLOW_ENV_TOP) DATABASE=$(TOP_ECO_RESULTS)/6_1_fill.odb SPEF=$(TOP_ECO2_RESULTS)/eco1.spef \
             $(OPENROAD) -exit -no_splash -threads $(TOP_CORES) flow/eco_extract.tcl \
             > $(TOP_OUT)/eco_extract.log 2>&1 || { tail -30 $(TOP_OUT)/eco_extract.log; exit 1; }; \
           $(FLOW_ENV_TOP) DATABASE=$(TOP_ECO_RESULTS)/6_1_fill.odb SPEF=$(TOP_ECO2_RESULTS)/eco1.spef ECO_PREFIX=eco2 ECO_CLOCK_EDITS=0 \
             LIB_CORNER=FF MACRO_LIBS=$(abspath $(TOP_LINK_LIB_FF)) HOLD_MISSES_OUT=$(TOP_OUT)/eco2_hold_misses.txt \
             $(OPENROAD) -exit -no_splash -threads $(TOP_CORES) flow/duddon_ldu/eco.tcl \
             > $(TOP_OUT)/eco2_fast.log 2>&1 || { tail -30 $(TOP_OUT)/eco2_fast.log; exit 1; }; \
           $(FLOW_ENV_TOP) DATABASE=$(TOP_ECO_RESULTS)/6_1_fill.odb SPEF=$(TOP_ECO2_RESULTS)/eco1.spef ECO_PREFIX=eco2 ECO_CLOCK_EDITS=0 \
             LIB_CORNER=SS MACRO_LIBS=$(abspath $(TOP_LINK_LIB)) HOLD_MISSES=$(TOP_OUT)/eco2_hold_misses.txt \
             ECO_OUTPUT=$(TOP_ECO2_RESULTS)/6_1_fill ECO_REPORT=$(TOP_OUT)/eco2.txt \
             $(OPENROAD) -exit -no_splash -threads $(TOP_CORES) flow/duddon_ldu/eco.tcl \
             > $(TOP_OUT)/eco2.log 2>&1 || { tail -30 $(TOP_OUT)/eco2.log; exit 1; }; cat $(TOP_OUT)/eco2.txt

eco2-top: eco-top
	$(call keyed,$(TOP_STAMPS)/eco2,$(TOP_STAMPS)/eco flow/eco_extract.tcl flow/duddon_ldu/eco.tcl flow/eco_route.tcl flow/read_libs.tcl $(TOP_SDC),$(TOP_ECO2))

# Third round, on the second round's database: the scan lockup latches into the partitions' scan inputs
# that flat timing finds short of setup slack take their clock from higher up their tree (flat timing of
# R31 missed by 3.6 ps on two of them). Three sessions: the netlist and extraction of the second round's
# database, the selection by flat timing at SS with the partition's final netlist and extraction (OpenSTA,
# as the project's flat check), and the edit, route and fill, written as the flow variant eco3.
TOP_ECO3_RESULTS := $(TOP_BUILD)/results/asap7/duddon_ldu/eco3
TOP_ECO3_SDC = constraints/duddon_ldu/func.sdc $(TOP_SDC)
TOP_ECO3 = mkdir -p $(TOP_ECO3_RESULTS) && \
           $(FLOW_ENV_TOP) PHASE=netlist DATABASE=$(TOP_ECO2_RESULTS)/6_1_fill.odb \
             NETLIST=$(TOP_ECO3_RESULTS)/eco2.v SPEF=$(TOP_ECO3_RESULTS)/eco2.spef \
             $(OPENROAD) -exit -no_splash -threads $(TOP_CORES) flow/duddon_ldu/eco3.tcl \
             > $(TOP_OUT)/eco3_netlist.log 2>&1 || { tail -30 $(TOP_OUT)/eco3_netlist.log; exit 1; }; \
           env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_NETLIST=$(TOP_ECO3_RESULTS)/eco2.v \
             TOP_SPEF=$(TOP_ECO3_RESULTS)/eco2.spef LINK_NETLIST=$(LINK_OUT)/final.v LINK_SPEF=$(LINK_OUT)/final.spef \
             SDC_FILES="$(abspath $(TOP_ECO3_SDC))" SDC_VARS="sdc_mode func core_period 1000 ring_period 5000" \
             SELECTION=$(TOP_OUT)/eco3_selection.txt sta -no_init -no_splash -exit flow/duddon_ldu/eco3_select.tcl \
             > $(TOP_OUT)/eco3_select.log 2>&1 || { tail -30 $(TOP_OUT)/eco3_select.log; exit 1; }; \
           grep -q '^eco3_select: .* to move' $(TOP_OUT)/eco3_select.log || { tail -30 $(TOP_OUT)/eco3_select.log; exit 1; }; \
           cat $(TOP_OUT)/eco3_selection.txt && \
           $(FLOW_ENV_TOP) PHASE=edit DATABASE=$(TOP_ECO2_RESULTS)/6_1_fill.odb SELECTION=$(TOP_OUT)/eco3_selection.txt \
             ECO_OUTPUT=$(TOP_ECO3_RESULTS)/6_1_fill ECO_REPORT=$(TOP_OUT)/eco3.txt \
             $(OPENROAD) -exit -no_splash -threads $(TOP_CORES) flow/duddon_ldu/eco3.tcl \
             > $(TOP_OUT)/eco3.log 2>&1 || { tail -30 $(TOP_OUT)/eco3.log; exit 1; }; \
           cp $(TOP_ECO2_RESULTS)/6_1_fill.sdc $(TOP_ECO3_RESULTS)/6_1_fill.sdc && cat $(TOP_OUT)/eco3.txt

eco3-top: eco2-top
	$(call keyed,$(TOP_STAMPS)/eco3,$(TOP_STAMPS)/eco2 flow/duddon_ldu/eco3.tcl flow/duddon_ldu/eco3_select.tcl flow/eco_route.tcl flow/read_libs.tcl $(TOP_ECO3_SDC) $(LINK_OUT)/final.v $(LINK_OUT)/final.spef,$(TOP_ECO3))

TOP_FINAL = cp $(TOP_ECO3_RESULTS)/6_1_fill.sdc $(TOP_ECO3_RESULTS)/6_final.sdc && \
            $(ORFS_TOP_LATE) FLOW_VARIANT=eco3 do-6_report do-gds && \
            for kind in odb v spef; do cp $(TOP_ECO3_RESULTS)/6_final.$$kind $(TOP_OUT)/final.$$kind || exit 1; done && \
            $(call top_gds_merge,$(TOP_ECO3_RESULTS)/6_final.gds,$(TOP_OUT)/final.gds,$(TOP_OUT)/gds_merge_final.txt) && \
            $(OPENROAD) -exit -no_splash -python scripts/scan_check.py $(TOP_OUT)/final.odb --chains 32 \
              --partition $(TOP_LINK_SCAN_DB) --json $(TOP_OUT)/chains_final.json \
              > $(TOP_OUT)/chains_final.log 2>&1 || { tail -20 $(TOP_OUT)/chains_final.log; exit 1; }; \
            tail -3 $(TOP_OUT)/chains_final.log && \
            $(call top_tree_timing,$(TOP_OUT)/final.odb,$(TOP_OUT)/final.spef,final)

final-top: eco3-top
	$(call keyed,$(TOP_STAMPS)/final,$(TOP_STAMPS)/eco3 flow/duddon_ldu/clock_report.tcl flow/placed_timing.tcl $(wildcard constraints/duddon_ldu/*.sdc) scripts/merge_gds.py,$(TOP_FINAL))

$(TOP_OUT)/final.odb $(TOP_OUT)/final.gds: final-top ;

# Feed points of the supply bumps on the M9 mesh, for the [power] table of signoff/duddon_ldu.toml
.PHONY: bumps-top
bumps-top: $(TOP_OUT)/final.odb
	$(OPENROAD) -exit -no_splash -python flow/duddon_ldu/bumps.py $(TOP_OUT)/final.odb $(TOP_BUILD)/power_sources.toml
