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
CTS_STEPS          := do-4_1_cts do-4_cts
GLOBAL_ROUTE_STEPS := do-5_1_grt
DETAIL_ROUTE_STEPS := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FINISH_STEPS       := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Scripts by the stage that first reads them, so that a change reruns
# the flow from that stage on
COMMON_PLACE_FILES := $(addprefix flow/common/,scan.tcl pins.tcl checks.tcl power_check.tcl \
                        timing.tcl place_timing.tcl write_def.tcl)
COMMON_CTS_FILES   := $(addprefix flow/common/,post_cts.tcl clock_report.tcl)
COMMON_ROUTE_FILES := flow/common/global_route.tcl flow/common/final_report.tcl

LANE_PLACE_FILES   := $(COMMON_PLACE_FILES) flow/trk_lane/config.mk \
                      $(filter-out flow/trk_lane/cts.tcl,$(wildcard flow/trk_lane/*.tcl))
LANE_CTS_FILES     := $(COMMON_CTS_FILES) flow/trk_lane/cts.tcl
LANE_ROUTE_FILES   := $(COMMON_ROUTE_FILES)

# The routing layers and capacities are set with the floorplan, so
# route_layers.tcl counts among the placement scripts.
TOP_CTS_SCRIPTS    := flow/cicely_trk/clock_tree.tcl flow/cicely_trk/post_cts.tcl
TOP_PLACE_FILES    := $(COMMON_PLACE_FILES) flow/cicely_trk/config.mk \
                      $(filter-out $(TOP_CTS_SCRIPTS),$(wildcard flow/cicely_trk/*.tcl))
TOP_CTS_FILES      := $(COMMON_CTS_FILES) $(TOP_CTS_SCRIPTS)
TOP_ROUTE_FILES    := $(COMMON_ROUTE_FILES)

# $(call stage_defs,results,names)
stage_defs = for stage in $(2); do \
               STAGE_ODB=$(1)/$$stage.odb STAGE_DEF=$(1)/$$stage.def \
               $(call run_layout,$(CURDIR)/flow/common/write_def.tcl,$(1)/$$stage.def.log); \
             done

.PHONY: ci all synth-lane floorplan-lane global-place-lane place-lane cts-lane \
        global-route-lane route-lane gds-lane views-lane \
        synth-top floorplan-top place-top cts-top global-route-top route-top gds-top \
        views-top images handoff signoff equivalence-lane \
        check-floorplan-lane check-floorplan-top ci-checks-lane ci-flow clean

all: handoff images

# ======================================================================
# Lane
# ======================================================================

synth-lane: $(LANE_BUILD)/synth.v

$(LANE_BUILD)/synth.v: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/tools.mk
	$(call run_synthesis,trk_lane,$(abspath $(LANE_RTL)),$(LANE_SDC),$(LANE_BUILD),,,)

floorplan-lane: $(LANE_BUILD)/floorplan.done

$(LANE_BUILD)/floorplan.done: $(LANE_BUILD)/synth.v $(LANE_SDC) $(LANE_PLACE_FILES)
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

# The tree starts from the repaired placement, which the stock flow
# would otherwise leave aside.
cts-lane: $(LANE_BUILD)/cts.done

$(LANE_BUILD)/cts.done: $(LANE_BUILD)/place.done $(LANE_CTS_FILES)
	cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb
	$(lane_flow) $(CTS_STEPS)
	$(call stage_defs,$(LANE_RESULTS),4_cts)
	touch $@

global-route-lane: $(LANE_BUILD)/global_route.done

$(LANE_BUILD)/global_route.done: $(LANE_BUILD)/cts.done $(LANE_ROUTE_FILES)
	$(lane_flow) $(GLOBAL_ROUTE_STEPS)
	$(call stage_defs,$(LANE_RESULTS),5_1_grt)
	touch $@

route-lane: $(LANE_BUILD)/route.done

$(LANE_BUILD)/route.done: $(LANE_BUILD)/global_route.done
	$(lane_flow) $(DETAIL_ROUTE_STEPS)
	$(call stage_defs,$(LANE_RESULTS),5_2_route 5_route)
	touch $@

gds-lane: $(LANE_BUILD)/final.gds

$(LANE_BUILD)/final.gds: $(LANE_BUILD)/route.done
	$(lane_flow) $(FINISH_STEPS)
	cp $(LANE_RESULTS)/6_final.def $(LANE_BUILD)/final.def
	cp $(LANE_RESULTS)/6_final.odb $(LANE_BUILD)/final.odb
	cp $(LANE_RESULTS)/6_final.gds $@

# ======================================================================
# Top
# ======================================================================

# The lane stays a black box in synthesis, and the top is laid out on
# the views of the routed lane.
LANE_VIEW_DIR      := $(LANE_BUILD)/abstract
LANE_ABSTRACT_LEF  := $(LANE_VIEW_DIR)/trk_lane.lef
LANE_GDS           := $(LANE_BUILD)/final.gds

synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk
	$(call run_synthesis,cicely_trk,$(abspath $(TOP_RTL)),$(TOP_SDC),$(TOP_BUILD),trk_lane,$(SRAM_LIB),$(SRAM_LEF))

# $(call lane_view,corner,libraries)
lane_view = ABSTRACT_CORNER=$(1) ABSTRACT_LIBS='$(2)' ABSTRACT_NAME=trk_lane \
            ABSTRACT_ODB=$(LANE_BUILD)/final.odb ABSTRACT_SDC=$(CURDIR)/$(LANE_SDC) \
            ABSTRACT_RCX=$(PLATFORM_DIR)/rcx_patterns.rules \
            ABSTRACT_DIR=$(LANE_VIEW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
            $(call run_layout,$(CURDIR)/flow/common/abstract.tcl,$(LANE_VIEW_DIR)/$(1).log)

views-lane: $(LANE_ABSTRACT_LEF)

$(LANE_ABSTRACT_LEF): $(LANE_GDS) flow/common/abstract.tcl
	mkdir -p $(LANE_VIEW_DIR)
	$(call lane_view,slow,$(call asap7_libs,SS))
	$(call lane_view,typical,$(call asap7_libs,TT))
	$(call lane_view,fast,$(call asap7_libs,FF))

top_level_flow     = $(top_flow) LANE_ABSTRACT_DIR=$(LANE_VIEW_DIR) LANE_GDS=$(LANE_GDS)

floorplan-top: $(TOP_BUILD)/floorplan.done

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/synth.v $(TOP_SDC) $(LANE_ABSTRACT_LEF) $(TOP_PLACE_FILES)
	mkdir -p $(TOP_BUILD)/reports
	$(top_level_flow) $(FLOORPLAN_STEPS)
	$(call stage_defs,$(TOP_RESULTS),2_floorplan)
	touch $@

place-top: $(TOP_BUILD)/place.done

$(TOP_BUILD)/place.done: $(TOP_BUILD)/floorplan.done
	$(top_level_flow) $(GLOBAL_PLACE_STEPS) $(REPAIR_PLACE_STEPS)
	$(call stage_defs,$(TOP_RESULTS),3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing)
	touch $@

cts-top: $(TOP_BUILD)/cts.done

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/place.done $(TOP_CTS_FILES)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(top_level_flow) $(CTS_STEPS)
	$(call stage_defs,$(TOP_RESULTS),4_cts)
	touch $@

global-route-top: $(TOP_BUILD)/global_route.done

$(TOP_BUILD)/global_route.done: $(TOP_BUILD)/cts.done $(TOP_ROUTE_FILES)
	$(top_level_flow) $(GLOBAL_ROUTE_STEPS)
	$(call stage_defs,$(TOP_RESULTS),5_1_grt)
	touch $@

route-top: $(TOP_BUILD)/route.done

$(TOP_BUILD)/route.done: $(TOP_BUILD)/global_route.done
	$(top_level_flow) $(DETAIL_ROUTE_STEPS)
	$(call stage_defs,$(TOP_RESULTS),5_2_route 5_route)
	touch $@

gds-top: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/route.done $(LANE_GDS)
	$(top_level_flow) $(FINISH_STEPS)
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $@

# $(call top_view,corner,libraries)
top_view = ABSTRACT_CORNER=$(1) ABSTRACT_LIBS='$(2)' ABSTRACT_NAME=cicely_trk \
           ABSTRACT_ODB=$(TOP_BUILD)/final.odb ABSTRACT_SDC=$(CURDIR)/$(TOP_SDC) \
           ABSTRACT_RCX=$(PLATFORM_DIR)/rcx_patterns.rules \
           ABSTRACT_DIR=$(TOP_VIEW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
           $(call run_layout,$(CURDIR)/flow/common/abstract.tcl,$(TOP_VIEW_DIR)/$(1).log)

TOP_VIEW_DIR       := $(TOP_BUILD)/abstract
TOP_ABSTRACT_LEF   := $(TOP_VIEW_DIR)/cicely_trk.lef

views-top: $(TOP_ABSTRACT_LEF)

$(TOP_ABSTRACT_LEF): $(TOP_BUILD)/final.gds flow/common/abstract.tcl
	mkdir -p $(TOP_VIEW_DIR)
	$(call top_view,slow,$(call asap7_libs,SS) $(SRAM_LIB) $(LANE_VIEW_DIR)/trk_lane_slow.lib)
	$(call top_view,typical,$(call asap7_libs,TT) $(SRAM_LIB) $(LANE_VIEW_DIR)/trk_lane_typical.lib)
	$(call top_view,fast,$(call asap7_libs,FF) $(SRAM_LIB) $(LANE_VIEW_DIR)/trk_lane_fast.lib)

# ======================================================================
# Pictures and hand-off
# ======================================================================

# The router draws no pictures, so OpenROAD's GUI renders the final DEF,
# and the picture is cut to 32 colours to stay small.
# $(call picture,def,lefs,png)
picture = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) \
          PICTURE_LEFS='$(2)' PICTURE_PNG=$(3).full.png PICTURE_PIXELS=640 \
          openroad -exit -no_init -no_splash $(CURDIR)/flow/common/picture.tcl > $(3).log 2>&1 && \
          magick $(3).full.png -colors 32 $(3)

# $(call pin_order,def,lefs,out)
pin_order = PLATFORM_DIR=$(PLATFORM_DIR) PIN_DEF=$(1) PIN_LEFS='$(2)' PIN_ORDER=$(3) \
            $(call run_layout,$(CURDIR)/flow/common/pin_order.tcl,$(3).log)

images: doc/images/trk_lane.png doc/images/cicely_trk.png

doc/images/trk_lane.png: $(LANE_GDS) flow/common/picture.tcl
	mkdir -p $(LANE_BUILD)/images doc/images
	$(call picture,$(LANE_BUILD)/final.def,,$(LANE_BUILD)/images/trk_lane.png)
	cp $(LANE_BUILD)/images/trk_lane.png $@

doc/images/cicely_trk.png: $(TOP_BUILD)/final.gds flow/common/picture.tcl
	mkdir -p $(TOP_BUILD)/images doc/images
	$(call picture,$(TOP_BUILD)/final.def,$(SRAM_LEF) $(LANE_ABSTRACT_LEF),$(TOP_BUILD)/images/cicely_trk.png)
	cp $(TOP_BUILD)/images/cicely_trk.png $@

HANDOFF            := build/handoff

handoff: $(HANDOFF)/handoff.done

$(HANDOFF)/handoff.done: $(LANE_ABSTRACT_LEF) $(TOP_ABSTRACT_LEF)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/trk_lane $(HANDOFF)/cicely_trk
	cp $(LANE_GDS) $(HANDOFF)/trk_lane/trk_lane.gds
	cp $(LANE_VIEW_DIR)/trk_lane.lef $(LANE_VIEW_DIR)/trk_lane_*.lib $(HANDOFF)/trk_lane/
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF)/trk_lane/trk_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(HANDOFF)/trk_lane/trk_lane.spef
	cp constraints/trk_lane.*.sdc $(HANDOFF)/trk_lane/
	$(call pin_order,$(LANE_BUILD)/final.def,,$(CURDIR)/$(HANDOFF)/trk_lane/trk_lane.pins)
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/cicely_trk/cicely_trk.gds
	cp $(TOP_VIEW_DIR)/cicely_trk.lef $(TOP_VIEW_DIR)/cicely_trk_*.lib $(HANDOFF)/cicely_trk/
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/cicely_trk/cicely_trk.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/cicely_trk/cicely_trk.spef
	cp constraints/cicely_trk.*.sdc $(HANDOFF)/cicely_trk/
	$(call pin_order,$(TOP_BUILD)/final.def,$(SRAM_LEF) $(LANE_ABSTRACT_LEF),$(CURDIR)/$(HANDOFF)/cicely_trk/cicely_trk.pins)
	rm -f $(HANDOFF)/*/*.log
	touch $@

# ======================================================================
# Sign-off
# ======================================================================

# Every level is rebuilt from the committed files, and the lane is judged
# before the top, whose level check reads the lane's report. Each step
# runs after a failed one, and a marker file carries the verdict. The
# sign-off runs stand on lines of their own, since make runs every line
# that names $(MAKE) even under -n.
SIGNOFF_FAILED     := build/signoff.failed

signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory gds-lane views-lane gds-top
	rm -f $(SIGNOFF_FAILED)
	signoff run signoff/trk_lane.toml --out build/signoff_lane -j $(NUM_CORES) || touch $(SIGNOFF_FAILED)
	signoff run signoff/cicely_trk.toml --out build/signoff_top -j $(NUM_CORES) || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory checks || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)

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

# Continuous integration: the lock, the design files, the bench with its
# coverage and mutants at both levels, the lane's flow through global
# placement with its checks and equivalence, and the early sign-off of
# both levels.
CI_OUT             := build/ci
CI_CORES           := $(shell nproc)

ci:
	status=0; \
	signoff run signoff/cicely_trk.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top -j $(CI_CORES) || status=1; \
	signoff run signoff/trk_lane.toml --only lock,design,coverage,mutants --out $(CI_OUT)/lane -j $(CI_CORES) || status=1; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	$(MAKE) --no-print-directory synth-top || status=1; \
	signoff run signoff/trk_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.def --out $(CI_OUT)/lane_early -j $(CI_CORES) || status=1; \
	signoff run signoff/cicely_trk.toml --early $(TOP_BUILD)/synth.v --out $(CI_OUT)/top_early -j $(CI_CORES) || status=1; \
	exit $$status

clean:
	rm -rf $(LANE_BUILD) $(TOP_BUILD) $(HANDOFF)

# ======================================================================
# Project checks
# ======================================================================

-include tools/checks.mk
