# duddon_ldu: synthesis with the partition as a black box, floorplan, placement and placed timing
#
# The partition enters by its abstract (TOP_LINK_LEF) and, once written, its slow-corner timing view
# (TOP_LINK_LIB), which every stage after synthesis reads. Without the view the top is timed with the eight
# partitions as black boxes.

TOP_BUILD := $(CURDIR)/build/duddon_ldu
TOP_RESULTS = $(TOP_BUILD)/results/asap7/duddon_ldu/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/duddon_ldu/base
TOP_OUT = $(TOP_BUILD)/out
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_RTL ?= $(call design_files,duddon_ldu)
TOP_SDC ?= constraints/duddon_ldu/flow.sdc
TOP_CONFIG := flow/duddon_ldu/config.mk
TOP_LINK_LEF := $(LINK_OUT)/ldu_link.lef
TOP_LINK_LIB := $(wildcard $(LINK_OUT)/ldu_link_ss.lib)

ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
           VERILOG_FILES='$(call synth_files,$(TOP_RTL))' SDC_FILE=$(abspath $(TOP_SDC)) \
           LINK_LEF=$(abspath $(TOP_LINK_LEF))

# Synthesis
# Only the netlist: the partition's views are not needed until the floorplan, so that CI can take synth.v
# without placing the partition. The partition's Liberty must stay out of Yosys anyway, which would take the
# cell from it and then reject the parameters that the black box keeps on every instance, before
# flow/duddon_ldu/synth_blackbox.tcl can strip them.
TOP_SYNTH_INPUTS = $(TOP_RTL) flow/ldu_clock_gate_icg.v flow/duddon_ldu/synth_blackbox.tcl $(TOP_CONFIG) $(TOP_SDC)
TOP_SYNTH = $(ORFS_TOP) LINK_LEF= LINK_LIB= clean_synth && \
            $(ORFS_TOP) LINK_LEF= LINK_LIB= $(TOP_RESULTS)/1_2_yosys.v && mkdir -p $(TOP_OUT) && \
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

TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan flow/repair_setup.tcl $(TOP_CONFIG) $(TOP_LINK_LIB)
TOP_PLACE = $(ORFS_TOP) LINK_LIB='$(abspath $(TOP_LINK_LIB))' do-place && \
            cp $(TOP_RESULTS)/3_place.odb $(TOP_OUT)/placed.odb
TOP_TIMING_INPUTS = $(TOP_STAMPS)/place flow/placed_timing.tcl flow/open_clock_gates.tcl flow/read_libs.tcl \
                    $(wildcard constraints/duddon_ldu/*.sdc) $(TOP_LINK_LIB)
TOP_TIMING = $(call placed_timing,$(FLOW_ENV_TOP),constraints/duddon_ldu,$(TOP_OUT))

place-top: floorplan-top
	$(call keyed,$(TOP_STAMPS)/place,$(TOP_PLACE_INPUTS),$(TOP_PLACE))
	$(call keyed,$(TOP_STAMPS)/placed_timing,$(TOP_TIMING_INPUTS),$(TOP_TIMING))

$(LINK_OUT)/ldu_link.lef: abstract-link ;
