# ======================================================================
# Makefile
# Cicely-TRK synthesis, layout and checks
# ======================================================================

include tools/tools.mk

SHELL              := /bin/bash
.SHELLFLAGS        := -eo pipefail -c

NUM_CORES          := 4
PLATFORM_DIR       := $(FLOW_HOME)/platforms/asap7
LIB_DIR            := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR            := $(PLATFORM_DIR)/lef

LANE_BUILD         := $(CURDIR)/build/trk_lane
TOP_BUILD          := $(CURDIR)/build/cicely_trk

# ======================================================================
# Sources and constraints
# ======================================================================

COMMON_RTL         := rtl/common/trk_pkg.sv \
                      $(filter-out rtl/common/trk_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL           ?= $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL            ?= $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/lane/trk_lane.sv

LANE_SDC           ?= constraints/trk_lane.func.sdc
TOP_SDC            ?= constraints/cicely_trk.func.sdc

# $(call asap7_libs,corner) gives the cell libraries of all three thresholds
asap7_libs         = $(foreach vt,LVT RVT SLVT,\
                       $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                       $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

EQUIVALENCE_LIBS   = $(call asap7_libs,SS)

SRAM_LIB           := $(LIB_DIR)/fakeram_256x64.lib
SRAM_LEF           := $(LEF_DIR)/fakeram_256x64.lef

# ======================================================================
# Stock flow
# ======================================================================

# DFFHQx4 has no scan twin. Scan flops and clock gates stay usable, as
# the flow swaps in the first and the RTL instantiates the second.
FLOW_DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

# $(call flow,level_build,config,sdc)
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/$(2) WORK_HOME=$(1)/flow \
         LEVEL_BUILD=$(1) LEVEL_SDC=$(abspath $(3)) \
         NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

lane_flow          = $(call flow,$(LANE_BUILD),flow/trk_lane/config.mk,$(LANE_SDC))
top_flow           = $(call flow,$(TOP_BUILD),flow/cicely_trk/config.mk,$(TOP_SDC))

LANE_RESULTS       := $(LANE_BUILD)/flow/results/asap7/trk_lane/base
TOP_RESULTS        := $(TOP_BUILD)/flow/results/asap7/cicely_trk/base
LANE_LOGS          := $(LANE_BUILD)/flow/logs/asap7/trk_lane/base

FLOORPLAN_STEPS    := do-yosys do-1_synth do-floorplan
GLOBAL_PLACE_STEPS := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
REPAIR_PLACE_STEPS := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
                      do-3_6_place_repair_timing

LANE_FLOW_FILES    := $(wildcard flow/common/*.tcl flow/trk_lane/*)
TOP_FLOW_FILES     := $(wildcard flow/common/*.tcl flow/cicely_trk/*)

# $(call stage_defs,results,names)
stage_defs = for stage in $(2); do \
               STAGE_ODB=$(1)/$$stage.odb STAGE_DEF=$(1)/$$stage.def \
               $(call run_layout,$(CURDIR)/flow/common/write_def.tcl,$(1)/$$stage.def.log); \
             done

.PHONY: all synth-lane floorplan-lane global-place-lane place-lane \
        synth-top floorplan-top place-top equivalence-lane \
        check-floorplan-lane check-floorplan-top ci-checks-lane ci-flow clean

all: place-lane place-top

# ======================================================================
# Lane
# ======================================================================

synth-lane: $(LANE_BUILD)/synth.v

$(LANE_BUILD)/synth.v: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/tools.mk
	$(call run_synthesis,trk_lane,$(abspath $(LANE_RTL)),$(LANE_SDC),$(LANE_BUILD),,,)

floorplan-lane: $(LANE_BUILD)/floorplan.done

$(LANE_BUILD)/floorplan.done: $(LANE_BUILD)/synth.v $(LANE_SDC) $(LANE_FLOW_FILES)
	mkdir -p $(LANE_BUILD)/reports
	$(lane_flow) $(FLOORPLAN_STEPS)
	$(call stage_defs,$(LANE_RESULTS),2_floorplan)
	touch $@

global-place-lane: $(LANE_BUILD)/global_place.done

$(LANE_BUILD)/global_place.done: $(LANE_BUILD)/floorplan.done
	$(lane_flow) $(GLOBAL_PLACE_STEPS)
	$(call stage_defs,$(LANE_RESULTS),3_3_place_gp)
	touch $@

place-lane: $(LANE_BUILD)/place.done

$(LANE_BUILD)/place.done: $(LANE_BUILD)/global_place.done
	$(lane_flow) $(REPAIR_PLACE_STEPS)
	$(call stage_defs,$(LANE_RESULTS),3_4_place_resized 3_5_place_dp 3_6_place_repair_timing)
	touch $@

# ======================================================================
# Top
# ======================================================================

# The lane stays a black box in synthesis. Until the routed lane gives
# its views, the abstract of the placed lane stands in for it.
LANE_ABSTRACT_LEF  := $(LANE_BUILD)/abstract/trk_lane.lef

synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk
	$(call run_synthesis,cicely_trk,$(abspath $(TOP_RTL)),$(TOP_SDC),$(TOP_BUILD),trk_lane,$(SRAM_LIB),$(SRAM_LEF))

# $(call lane_view,corner,libraries)
lane_view = ABSTRACT_CORNER=$(1) ABSTRACT_LIBS='$(2)' ABSTRACT_NAME=trk_lane \
            ABSTRACT_ODB=$(LANE_RESULTS)/3_place.odb ABSTRACT_SDC=$(LANE_RESULTS)/3_place.sdc \
            ABSTRACT_DIR=$(LANE_BUILD)/abstract PLATFORM_DIR=$(PLATFORM_DIR) \
            $(call run_layout,$(CURDIR)/flow/common/abstract.tcl,$(LANE_BUILD)/abstract/$(1).log)

$(LANE_ABSTRACT_LEF): $(LANE_BUILD)/place.done flow/common/abstract.tcl
	mkdir -p $(LANE_BUILD)/abstract
	$(call lane_view,slow,$(call asap7_libs,SS))
	$(call lane_view,fast,$(call asap7_libs,FF))

floorplan-top: $(TOP_BUILD)/floorplan.done

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/synth.v $(TOP_SDC) $(LANE_ABSTRACT_LEF) $(TOP_FLOW_FILES)
	mkdir -p $(TOP_BUILD)/reports
	$(top_flow) LANE_ABSTRACT_DIR=$(LANE_BUILD)/abstract $(FLOORPLAN_STEPS)
	$(call stage_defs,$(TOP_RESULTS),2_floorplan)
	touch $@

place-top: $(TOP_BUILD)/place.done

$(TOP_BUILD)/place.done: $(TOP_BUILD)/floorplan.done
	$(top_flow) LANE_ABSTRACT_DIR=$(LANE_BUILD)/abstract $(GLOBAL_PLACE_STEPS) $(REPAIR_PLACE_STEPS)
	$(call stage_defs,$(TOP_RESULTS),3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing)
	touch $@

# ======================================================================
# Checks
# ======================================================================

check-floorplan-lane: $(LANE_BUILD)/global_place.done
	CHECK_DEF=$(LANE_RESULTS)/3_3_place_gp.def CHECK_LEVEL=trk_lane \
	  CHECK_CONFIG=$(CURDIR)/flow/trk_lane/config.mk \
	  CHECK_TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef \
	  CHECK_CELL_LEFS='$(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)' \
	  $(call run_layout,$(CURDIR)/scripts/check_floorplan.tcl,$(LANE_BUILD)/reports/check_floorplan.log)
	cat $(LANE_BUILD)/reports/check_floorplan.log

check-floorplan-top: $(TOP_BUILD)/place.done
	CHECK_DEF=$(TOP_RESULTS)/3_3_place_gp.def CHECK_LEVEL=cicely_trk \
	  CHECK_CONFIG=$(CURDIR)/flow/cicely_trk/config.mk \
	  CHECK_TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef \
	  CHECK_CELL_LEFS='$(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEF) $(LANE_ABSTRACT_LEF)' \
	  $(call run_layout,$(CURDIR)/scripts/check_floorplan.tcl,$(TOP_BUILD)/reports/check_floorplan.log)
	cat $(TOP_BUILD)/reports/check_floorplan.log

ci-checks-lane: $(LANE_BUILD)/global_place.done
	$(call check_layout_logs,$(LANE_LOGS),$(LANE_BUILD)/reports,$(LANE_BUILD)/logs/synth.log)

equivalence-lane: $(LANE_BUILD)/global_place.done
	NETLIST_ODB=$(LANE_RESULTS)/3_3_place_gp.odb NETLIST_OUT=$(LANE_BUILD)/check_netlist.v \
	  $(call run_layout,$(CURDIR)/flow/common/check_netlist.tcl,$(LANE_BUILD)/check_netlist.log)
	$(call run_equivalence,trk_lane,$(abspath $(LANE_RTL)),$(LANE_BUILD)/check_netlist.v,$(realpath $(LANE_BUILD))/equivalence)

ci-flow:
	$(MAKE) --no-print-directory global-place-lane
	$(MAKE) --no-print-directory ci-checks-lane check-floorplan-lane
	$(MAKE) --no-print-directory equivalence-lane

clean:
	rm -rf $(LANE_BUILD) $(TOP_BUILD)
