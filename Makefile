# ======================================================================
# Makefile
# Cicely-TRK synthesis, layout and checks
# ======================================================================

include tools/tools.mk

SHELL              := /bin/bash
.SHELLFLAGS        := -eo pipefail -c

# Threads of each layout run, pinned so that a run repeats exactly, and
# parallel jobs of a sign-off run, whose top-level DRC needs the memory
NUM_CORES          := 8
SIGNOFF_JOBS       := 4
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

# Settings that a release adds to the flow's own
FLOW_SETTINGS      ?=

# $(call flow,level_build,config,sdc)
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/$(2) WORK_HOME=$(1)/flow \
         LEVEL_BUILD=$(1) LEVEL_SDC=$(abspath $(3)) \
         NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_SETTINGS)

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
        views-top images handoff handoff-1.1.1 signoff equivalence-lane \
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

# $(call top_view,corner,libraries,database,folder)
top_view = ABSTRACT_CORNER=$(1) ABSTRACT_LIBS='$(2)' ABSTRACT_NAME=cicely_trk \
           ABSTRACT_ODB=$(3) ABSTRACT_SDC=$(CURDIR)/$(TOP_SDC) \
           ABSTRACT_RCX=$(PLATFORM_DIR)/rcx_patterns.rules \
           ABSTRACT_DIR=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
           $(call run_layout,$(CURDIR)/flow/common/abstract.tcl,$(4)/$(1).log)

# $(call top_views,database,folder)
define top_views
	mkdir -p $(2)
	$(call top_view,slow,$(call asap7_libs,SS) $(SRAM_LIB) $(LANE_VIEW_DIR)/trk_lane_slow.lib,$(1),$(2))
	$(call top_view,typical,$(call asap7_libs,TT) $(SRAM_LIB) $(LANE_VIEW_DIR)/trk_lane_typical.lib,$(1),$(2))
	$(call top_view,fast,$(call asap7_libs,FF) $(SRAM_LIB) $(LANE_VIEW_DIR)/trk_lane_fast.lib,$(1),$(2))
endef

TOP_VIEW_DIR       := $(TOP_BUILD)/abstract
TOP_ABSTRACT_LEF   := $(TOP_VIEW_DIR)/cicely_trk.lef

views-top: $(TOP_ABSTRACT_LEF)

$(TOP_ABSTRACT_LEF): $(TOP_BUILD)/final.gds flow/common/abstract.tcl
	$(call top_views,$(TOP_BUILD)/final.odb,$(TOP_VIEW_DIR))

# ======================================================================
# ECO releases
# ======================================================================
# The release 1.0 sources stay as they are, so that make rebuilds T14.
# Each later release is a chain of patches in eco/, applied in order to a
# copy of rtl, model and tb: release 1.1 adds the fill timeout, and
# release 1.1.1 corrects the start of the fill age. Each changed top is
# synthesized with the same script and constraints, and the layout stage
# of flow/cicely_trk/eco/eco.mk edits the routed top of the release
# before it into the new netlist: T14 into E10 (release 1.1), and E10
# into release 1.1.1's top.

ECO_BUILD          := $(CURDIR)/build/eco
ECO_SOURCE         := $(ECO_BUILD)/source
ECO_PATCHES        := eco/01_fill_timeout_rtl.patch eco/02_fill_timeout_bench.patch

ECO2_BUILD         := $(CURDIR)/build/eco2
ECO2_SOURCE        := $(ECO2_BUILD)/source
ECO2_PATCHES       := $(ECO_PATCHES) eco/03_fill_age_rtl.patch eco/04_fill_age_bench.patch

BASE_SOURCES       := $(TOP_RTL) $(LANE_RTL) $(wildcard model/*.sv tb/*.sv tb/*/*.sv)

# A source copy is made again when the content of its patches or of the
# release 1.0 sources changes, not their dates, since a checkout laid
# anew dates every file afresh. The digests' rules carry an empty recipe,
# so that make reads their dates again once the digest has run.
# $(call source_digest,folder,patches)
define source_digest
	mkdir -p $(1)
	sha256sum $(2) $(BASE_SOURCES) > $(1).sha256.new
	cmp -s $(1).sha256.new $(1).sha256 && rm $(1).sha256.new || mv $(1).sha256.new $(1).sha256
endef

# $(call patched_source,folder,patches)
define patched_source
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl model tb $(1)/
	for patch in $(2); do patch -s -d $(1) -p1 < $$patch; done
	touch $(1)/patched
endef

.PHONY: eco-source eco-synth eco-start eco2-source eco2-synth eco2-start source-digests

eco-source: $(ECO_SOURCE)/patched
eco2-source: $(ECO2_SOURCE)/patched

source-digests:
	$(call source_digest,$(ECO_SOURCE),$(ECO_PATCHES))
	$(call source_digest,$(ECO2_SOURCE),$(ECO2_PATCHES))

$(ECO_SOURCE).sha256 $(ECO2_SOURCE).sha256: source-digests ;

$(ECO_SOURCE)/patched: $(ECO_SOURCE).sha256
	$(call patched_source,$(ECO_SOURCE),$(ECO_PATCHES))

$(ECO2_SOURCE)/patched: $(ECO2_SOURCE).sha256
	$(call patched_source,$(ECO2_SOURCE),$(ECO2_PATCHES))

eco-synth: $(ECO_BUILD)/synth.v
eco2-synth: $(ECO2_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_SOURCE)/patched $(TOP_SDC) tools/synth.tcl tools/tools.mk
	$(call run_synthesis,cicely_trk,$(addprefix $(ECO_SOURCE)/,$(TOP_RTL)),$(TOP_SDC),$(ECO_BUILD),trk_lane,$(SRAM_LIB),$(SRAM_LEF))

$(ECO2_BUILD)/synth.v: $(ECO2_SOURCE)/patched $(TOP_SDC) tools/synth.tcl tools/tools.mk
	$(call run_synthesis,cicely_trk,$(addprefix $(ECO2_SOURCE)/,$(TOP_RTL)),$(TOP_SDC),$(ECO2_BUILD),trk_lane,$(SRAM_LIB),$(SRAM_LEF))

# Each start is the routed top of the release before, as this checkout
# rebuilds it. Its DEF and database checksums go into the ECO's record,
# to be compared with those of that release.
eco-start: $(ECO_BUILD)/start.sha256
eco2-start: $(ECO2_BUILD)/start.sha256

$(ECO_BUILD)/start.sha256: $(TOP_BUILD)/final.gds
	mkdir -p $(ECO_BUILD)
	cd $(TOP_BUILD) && sha256sum final.def final.odb > $@
	cat $@

$(ECO2_BUILD)/start.sha256: $(ECO_BUILD)/final.gds
	mkdir -p $(ECO2_BUILD)
	cd $(ECO_BUILD) && sha256sum final.def final.odb > $@
	cat $@

-include flow/cicely_trk/eco/eco.mk

$(eval $(call eco_stage,eco,$(ECO_BUILD),$(TOP_BUILD),$(TOP_BUILD)/synth.v,eco))
$(eval $(call eco_stage,eco2,$(ECO2_BUILD),$(ECO_BUILD),$(ECO_BUILD)/flow/results/asap7/cicely_trk/eco/6_final.v,eco2))

ECO_VIEW_DIR       := $(ECO_BUILD)/abstract
ECO_ABSTRACT_LEF   := $(ECO_VIEW_DIR)/cicely_trk.lef
ECO2_VIEW_DIR      := $(ECO2_BUILD)/abstract
ECO2_ABSTRACT_LEF  := $(ECO2_VIEW_DIR)/cicely_trk.lef

.PHONY: views-eco views-eco2

views-eco: $(ECO_ABSTRACT_LEF)
views-eco2: $(ECO2_ABSTRACT_LEF)

$(ECO_ABSTRACT_LEF): $(ECO_BUILD)/final.gds flow/common/abstract.tcl
	$(call top_views,$(ECO_BUILD)/final.odb,$(ECO_VIEW_DIR))

$(ECO2_ABSTRACT_LEF): $(ECO2_BUILD)/final.gds flow/common/abstract.tcl
	$(call top_views,$(ECO2_BUILD)/final.odb,$(ECO2_VIEW_DIR))

# ======================================================================
# Release 1.2
# ======================================================================
# Release 1.2's clock gates are patches in lp/, applied after release
# 1.1.1's whole chain. The gates change the clock tree of both levels,
# which no ECO can rebuild, so the lane and the top are laid out anew
# from that tree in build/lp with the same flow scripts and floorplan.

LP_BUILD           := $(CURDIR)/build/lp
LP_SOURCE          := $(LP_BUILD)/source
LP_RTL_PATCHES     := $(sort $(wildcard lp/*.patch))
LP_PATCHES         := $(ECO2_PATCHES) $(LP_RTL_PATCHES)
LP_LANE_BUILD      := $(LP_BUILD)/trk_lane
LP_TOP_BUILD       := $(LP_BUILD)/cicely_trk
LP_LANE_RESULTS    := $(LP_LANE_BUILD)/flow/results/asap7/trk_lane/base
LP_TOP_RESULTS     := $(LP_TOP_BUILD)/flow/results/asap7/cicely_trk/base

# The level targets above, run on the release 1.2 sources and folders.
# The lane keeps release 1.1.1's outline (L6, 83.808 x 95.040 um), and
# both levels also repair the scan enable tree's slew after placement,
# which would change release 1.1.1's layouts. The top repairs the hold
# of its clk_qtr inputs with a 25 ps margin for the timing of the top
# with the lanes (flow/cicely_trk/post_cts.tcl).
LP_LEVELS           = LANE_BUILD=$(LP_LANE_BUILD) TOP_BUILD=$(LP_TOP_BUILD) \
                      FLOW_SETTINGS='REPAIR_SCAN_ENABLE=1 LANE_DIE_WIDTH=83.808 LANE_DIE_HEIGHT=95.040 QUARTER_INPUT_HOLD_MARGIN=25' \
                      LANE_RTL='$(addprefix $(LP_SOURCE)/,$(LANE_RTL))' \
                      TOP_RTL='$(addprefix $(LP_SOURCE)/,$(TOP_RTL))'

.PHONY: lp-source lp-synth lp-lane lp-top lp-layouts

lp-source: $(LP_SOURCE)/patched

$(LP_SOURCE).sha256: lp-source-digest ;

.PHONY: lp-source-digest
lp-source-digest:
	$(call source_digest,$(LP_SOURCE),$(LP_PATCHES))

$(LP_SOURCE)/patched: $(LP_SOURCE).sha256
	$(call patched_source,$(LP_SOURCE),$(LP_PATCHES))

lp-synth: lp-source
	$(MAKE) --no-print-directory $(LP_LEVELS) synth-lane

lp-lane: lp-source
	$(MAKE) --no-print-directory $(LP_LEVELS) gds-lane views-lane

lp-top: lp-lane
	$(MAKE) --no-print-directory $(LP_LEVELS) gds-top views-top

lp-layouts: lp-top

# Each unit that release 1.2 changes is proven equal to release 1.1.1's.
# Release 1.2 also holds the top's ring return register in reset for
# the ring edge at which the lanes enter and leave their ring reset
# (lp/03_ring_return_reset_rtl.patch), so the top's units are proven
# against release 1.1.1 with that one patch applied, which the short
# ring reset case of tests/ring_reset judges at the ports.
LP_BASE_SOURCE     := $(ECO2_SOURCE)
LP_RING_PATCH      := lp/03_ring_return_reset_rtl.patch
LP_TOP_BASE_SOURCE := $(LP_BUILD)/base_source
LP_TOP_BASE_PATCHES := $(ECO2_PATCHES) $(LP_RING_PATCH)

.PHONY: lp-top-base-source lp-top-base-digest
lp-top-base-source: $(LP_TOP_BASE_SOURCE)/patched

$(LP_TOP_BASE_SOURCE).sha256: lp-top-base-digest ;

lp-top-base-digest:
	$(call source_digest,$(LP_TOP_BASE_SOURCE),$(LP_TOP_BASE_PATCHES))

$(LP_TOP_BASE_SOURCE)/patched: $(LP_TOP_BASE_SOURCE).sha256
	$(call patched_source,$(LP_TOP_BASE_SOURCE),$(LP_TOP_BASE_PATCHES))

-include tools/lp_equivalence.mk
-include tools/lp_equivalence_top.mk

# Release 1.2's own project checks, beside those of every release
LP_CHECK_NAMES     := gating-cases ring-reset-case lp-equivalence-lane lp-equivalence-top

# Release 1.2's power breakdown (runs P3 and P4), on its layouts as make
# leaves them and on its sign-off runs
LP_POWER            = POWER_DIR=$(CURDIR)/build/power_lp POWER_SOURCE=$(LP_SOURCE) \
                      POWER_LANE_DEF=$(LP_LANE_BUILD)/final.def POWER_TOP_DEF=$(LP_TOP_BUILD)/final.def \
                      POWER_LANE_LEF=$(LP_LANE_BUILD)/abstract/trk_lane.lef \
                      POWER_LANE_LIB=$(LP_LANE_BUILD)/abstract/trk_lane_typical.lib \
                      POWER_SIGNOFF_LANE=build/signoff_lane_lp/report.json \
                      POWER_SIGNOFF_TOP=build/signoff_lp/report.json

.PHONY: lp-power lp-power-tracking lp-power-gates
lp-power: lp-source
	$(MAKE) --no-print-directory power-breakdown $(LP_POWER) POWER_RUN=P3

# Run P4 takes the activity from the edge at which lane 0 runs all four
# band-channels to the end, the span of release 1.1's run P2.
LP_TRACKING_FROM_PS := 48082977

lp-power-tracking: lp-source
	$(MAKE) --no-print-directory power-breakdown $(LP_POWER) POWER_DIR=$(CURDIR)/build/power_lp_p4 \
	  POWER_RUN=P4 POWER_FROM_PS=$(LP_TRACKING_FROM_PS)

# The gates' table compares release 1.1's run (P1) with release 1.2's
# (P3) as both stand, and runs P2 and P4 with LP_GATES_BEFORE and
# LP_GATES_AFTER set to their folders. It starts no power run, since
# either folder may be in use by another run of the breakdown. Where
# LP_GATES_EDIT names a sed script of tests/cases, the table reads edited
# copies of the later run's lane netlist and power report and must fail.
LP_GATES_BEFORE    ?= $(CURDIR)/build/power
LP_GATES_AFTER     ?= $(CURDIR)/build/power_lp
LP_GATES_EDIT      ?=
LP_GATES_EDITED     = $(LP_GATES_AFTER)/edited

lp-power-gates:
	@for run in $(LP_GATES_BEFORE) $(LP_GATES_AFTER); do \
	  test -f $$run/tables.rst || { echo "clock gates: $$run holds no finished power run"; exit 1; }; \
	done
	$(if $(LP_GATES_EDIT),mkdir -p $(LP_GATES_EDITED) && \
	  sed -f $(CURDIR)/$(LP_GATES_EDIT) $(LP_GATES_AFTER)/trk_lane/trk_lane.v > $(LP_GATES_EDITED)/trk_lane.v && \
	  sed -f $(CURDIR)/$(LP_GATES_EDIT) $(LP_GATES_AFTER)/trk_lane/instances.tsv > $(LP_GATES_EDITED)/instances.tsv)
	python3 scripts/power_breakdown.py gates --before $(LP_GATES_BEFORE) --after $(LP_GATES_AFTER) \
	  $(if $(LP_GATES_EDIT),--lane-netlist $(LP_GATES_EDITED)/trk_lane.v \
	    --lane-instances $(LP_GATES_EDITED)/instances.tsv) \
	  $(foreach lef,$(POWER_CELL_LEFS) $(SRAM_LEF) $(LP_LANE_BUILD)/abstract/trk_lane.lef,--lef $(lef)) \
	  --out $(if $(LP_GATES_EDIT),$(LP_GATES_EDITED),$(LP_GATES_AFTER))/gates.rst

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

images: doc/images/trk_lane.png doc/images/cicely_trk.png doc/images/eco_region.png doc/images/eco2_region.png \
        doc/images/trk_lane_lp.png doc/images/cicely_trk_lp.png

doc/images/trk_lane.png: $(LANE_GDS) flow/common/picture.tcl
	mkdir -p $(LANE_BUILD)/images doc/images
	$(call picture,$(LANE_BUILD)/final.def,,$(LANE_BUILD)/images/trk_lane.png)
	cp $(LANE_BUILD)/images/trk_lane.png $@

# The top's picture is the newest release's, release 1.1.1.
doc/images/cicely_trk.png: $(ECO2_BUILD)/final.gds flow/common/picture.tcl
	mkdir -p $(ECO2_BUILD)/images doc/images
	$(call picture,$(ECO2_BUILD)/final.def,$(SRAM_LEF) $(LANE_ABSTRACT_LEF),$(ECO2_BUILD)/images/cicely_trk.png)
	cp $(ECO2_BUILD)/images/cicely_trk.png $@

# Release 1.2's lane and top, laid out by make lp-layouts
doc/images/trk_lane_lp.png: $(LP_LANE_BUILD)/final.gds flow/common/picture.tcl
	mkdir -p $(LP_LANE_BUILD)/images doc/images
	$(call picture,$(LP_LANE_BUILD)/final.def,,$(LP_LANE_BUILD)/images/trk_lane.png)
	cp $(LP_LANE_BUILD)/images/trk_lane.png $@

doc/images/cicely_trk_lp.png: $(LP_TOP_BUILD)/final.gds flow/common/picture.tcl
	mkdir -p $(LP_TOP_BUILD)/images doc/images
	$(call picture,$(LP_TOP_BUILD)/final.def,$(SRAM_LEF) $(LP_LANE_BUILD)/abstract/trk_lane.lef,$(LP_TOP_BUILD)/images/cicely_trk.png)
	cp $(LP_TOP_BUILD)/images/cicely_trk.png $@

# The cells that an ECO added, highlighted over the region they span
# $(call region_picture,build,start_def,png)
region_picture = mkdir -p $(1)/images doc/images && \
                 QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1)/final.def \
                 PICTURE_START_DEF=$(2) PICTURE_LEFS='$(SRAM_LEF) $(LANE_ABSTRACT_LEF)' \
                 PICTURE_PNG=$(1)/images/region.full.png PICTURE_PIXELS=800 \
                 openroad -exit -no_init -no_splash $(CURDIR)/flow/common/picture_region.tcl > $(1)/images/region.log 2>&1 && \
                 magick $(1)/images/region.full.png -colors 32 $(3)

doc/images/eco_region.png: $(ECO_BUILD)/final.gds flow/common/picture_region.tcl
	$(call region_picture,$(ECO_BUILD),$(TOP_BUILD)/final.def,$@)

doc/images/eco2_region.png: $(ECO2_BUILD)/final.gds flow/common/picture_region.tcl
	$(call region_picture,$(ECO2_BUILD),$(ECO_BUILD)/final.def,$@)

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
# Each level's routed database, GDS, LEF, netlist, Liberty and SPEF by
# corner, constraints by mode and pin order, with a manifest. The load
# check then reads the top as integration does, the view check holds
# the timing views against the flat layout, and the hand-off is done
# only once both pass.

HANDOFF            := build/handoff

# The top is handed off as the newest release's, release 1.1.1. An
# earlier release's is built with HANDOFF_TOP_BUILD, HANDOFF_TOP_RESULTS
# and HANDOFF_TOP_VIEWS set to its build, results and views folders (for
# release 1.1: $(ECO_BUILD), $(ECO_RESULTS) and $(ECO_VIEW_DIR)).
HANDOFF_TOP_BUILD  ?= $(ECO2_BUILD)
HANDOFF_TOP_RESULTS ?= $(ECO2_RESULTS)
HANDOFF_TOP_VIEWS  ?= $(ECO2_VIEW_DIR)
HANDOFF_DIR         = $(abspath $(HANDOFF))
HANDOFF_LOGS        = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS    := slow typical fast
HANDOFF_THREADS    := 4
HANDOFF_JOBS       := 4

HANDOFF_KIT_slow    = $(call asap7_libs,SS)
HANDOFF_KIT_typical = $(call asap7_libs,TT)
HANDOFF_KIT_fast    = $(call asap7_libs,FF)
HANDOFF_CELL_LEFS   = $(LEF_DIR)/asap7_tech_1x_201209.lef \
                      $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_TOP_LEFS    = $(HANDOFF_CELL_LEFS) $(SRAM_LEF) $(HANDOFF_DIR)/trk_lane/trk_lane.lef

HANDOFF_SCRIPTS    := flow/common/pin_order.tcl \
                      $(addprefix scripts/,handoff_spef.tcl handoff_sdc.tcl handoff_flat_sdc.tcl \
                        handoff_views.tcl handoff_manifest.py handoff_load.tcl handoff_view_check.tcl)

# $(call handoff_libs,level,corner) with the lane's view at the top. The
# top's port budgets are resolved on the lane views that its layout and
# sign-off read, so that they stay as signed off.
handoff_libs = $(HANDOFF_KIT_$(2)) \
               $(if $(filter cicely_trk,$(1)),$(SRAM_LIB) $(LANE_VIEW_DIR)/trk_lane_$(2).lib)

# $(call handoff_flat_libs,level,corner) with the lane as its netlist
handoff_flat_libs = $(HANDOFF_KIT_$(2)) $(if $(filter cicely_trk,$(1)),$(SRAM_LIB))

# $(call handoff_session,program,script,log) with settings in the environment
handoff_session = $(1) $(CURDIR)/scripts/$(2) > $(3) 2>&1 || { tail -5 $(3); exit 1; }
HANDOFF_OPENROAD   := openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_STA        := sta -exit -no_init

# $(call handoff_copy,level,build,results,views)
define handoff_copy
	cp $(2)/final.odb $(HANDOFF_DIR)/$(1)/$(1).odb
	cp $(2)/final.def $(HANDOFF_DIR)/$(1)/$(1).def
	cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(3)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(4)/$(1).lef $(HANDOFF_DIR)/$(1)/
endef

# $(call handoff_spef,level,lefs)
handoff_spef = HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_DEF=$(HANDOFF_DIR)/$(1)/$(1).def \
               HANDOFF_LEFS='$(2)' HANDOFF_LIBS='$(call handoff_libs,$(1),slow)' \
               HANDOFF_CORNERS='$(HANDOFF_CORNERS)' PLATFORM_DIR=$(PLATFORM_DIR) \
               $(call handoff_session,$(HANDOFF_OPENROAD),handoff_spef.tcl,$(HANDOFF_LOGS)/$(1)_spef.log)

# $(call handoff_sdc,level,mode,lefs,out)
handoff_sdc = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
              HANDOFF_DEF=$(HANDOFF_DIR)/$(1)/$(1).def HANDOFF_LEFS='$(3)' HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
              $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(call handoff_libs,$(1),$(corner))') \
              HANDOFF_SDC=$(CURDIR)/constraints/$(1).$(2).sdc HANDOFF_OUT=$(4) \
              $(call handoff_session,$(HANDOFF_OPENROAD),handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)_$(2)_sdc.log)

# $(call handoff_flat_sdc,mode)
handoff_flat_sdc = HANDOFF_MODE=$(1) HANDOFF_DIR=$(HANDOFF_DIR) \
                   HANDOFF_LIBS='$(call handoff_flat_libs,cicely_trk,slow)' \
                   HANDOFF_SDC=$(CURDIR)/constraints/cicely_trk.$(1).sdc \
                   HANDOFF_BLOCK_SDC=$(HANDOFF_LOGS)/cicely_trk.$(1).block.sdc \
                   HANDOFF_OUT=$(HANDOFF_DIR)/cicely_trk/cicely_trk.$(1).sdc \
                   $(call handoff_session,$(HANDOFF_STA),handoff_flat_sdc.tcl,$(HANDOFF_LOGS)/cicely_trk_$(1)_flat_sdc.log)

# $(call handoff_view,level,corner) on the flat layout of the hand-off
handoff_view = HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR) \
               HANDOFF_LIBS='$(call handoff_flat_libs,$(1),$(2))' \
               HANDOFF_SETTINGS=$(TOOLS_DIR)/timer_settings.tcl \
               $(call run_layout,$(CURDIR)/scripts/handoff_views.tcl,$(HANDOFF_LOGS)/$(1)_view_$(2).log)

# $(call pin_order,def,lefs,out,mirror)
pin_order = PLATFORM_DIR=$(PLATFORM_DIR) PIN_DEF=$(1) PIN_LEFS='$(2)' PIN_ORDER=$(3) PIN_MIRROR=$(4) \
            $(call run_layout,$(CURDIR)/flow/common/pin_order.tcl,$(HANDOFF_LOGS)/$(notdir $(3)).log)

# The hand-off is release 1.2's, and make handoff-1.1.1 writes release
# 1.1.1's into the same folder.
handoff:
	$(MAKE) --no-print-directory $(LP_LEVELS) HANDOFF_TOP_BUILD=$(LP_TOP_BUILD) \
	  HANDOFF_TOP_RESULTS=$(LP_TOP_RESULTS) HANDOFF_TOP_VIEWS=$(LP_TOP_BUILD)/abstract $(HANDOFF)/handoff.done

handoff-1.1.1:
	$(MAKE) --no-print-directory $(HANDOFF)/handoff.done

# The lane's constraints are written on the lane alone. The top's are
# written twice, on the top with the lanes as blocks for the port
# budgets, as at sign-off, and on the top with the lanes' netlists for
# the rest. The timing views are written from the hand-off's own
# netlists, parasitics and constraints, the top's with the lanes flat.
# North-row lanes are placed mirrored (MX), so the lane's pin order also
# gives each pin's edge and position there.
$(HANDOFF)/handoff.done: $(LANE_ABSTRACT_LEF) $(HANDOFF_TOP_VIEWS)/cicely_trk.lef $(HANDOFF_SCRIPTS) \
                         $(wildcard constraints/*.sdc)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/trk_lane $(HANDOFF_DIR)/cicely_trk $(HANDOFF_LOGS)
	$(call handoff_copy,trk_lane,$(LANE_BUILD),$(LANE_RESULTS),$(LANE_VIEW_DIR))
	$(call handoff_copy,cicely_trk,$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_VIEWS))
	$(call handoff_spef,trk_lane,$(HANDOFF_CELL_LEFS))
	$(call handoff_spef,cicely_trk,$(HANDOFF_TOP_LEFS))
	$(call handoff_sdc,trk_lane,func,$(HANDOFF_CELL_LEFS),$(HANDOFF_DIR)/trk_lane/trk_lane.func.sdc)
	$(call handoff_sdc,trk_lane,shift,$(HANDOFF_CELL_LEFS),$(HANDOFF_DIR)/trk_lane/trk_lane.shift.sdc)
	$(call handoff_sdc,cicely_trk,func,$(HANDOFF_TOP_LEFS),$(HANDOFF_LOGS)/cicely_trk.func.block.sdc)
	$(call handoff_sdc,cicely_trk,shift,$(HANDOFF_TOP_LEFS),$(HANDOFF_LOGS)/cicely_trk.shift.block.sdc)
	$(call handoff_flat_sdc,func)
	$(call handoff_flat_sdc,shift)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,trk_lane,$(corner)) && \
	  $(call handoff_view,cicely_trk,$(corner)) &&) true
	$(call pin_order,$(HANDOFF_DIR)/trk_lane/trk_lane.def,,$(HANDOFF_DIR)/trk_lane/trk_lane.pins,MX)
	$(call pin_order,$(HANDOFF_DIR)/cicely_trk/cicely_trk.def,$(SRAM_LEF) $(HANDOFF_DIR)/trk_lane/trk_lane.lef,$(HANDOFF_DIR)/cicely_trk/cicely_trk.pins,)
	python3 scripts/handoff_manifest.py write $(HANDOFF_DIR)
	status=0; \
	$(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-view-check HANDOFF=$(HANDOFF) || status=1; \
	exit $$status
	touch $@

# ----------------------------------------------------------------------
# Hand-off load check
# ----------------------------------------------------------------------
# One timing session per level, mode and corner reads the hand-off
# folder and the kit's libraries alone: the lane by itself, and the top
# with the lanes' netlists and each lane instance's SPEF. Any unlinked
# cell, loaded net without parasitics or warning on reading the SDC
# fails. Where HANDOFF_SDC_EDIT names a sed script of tests/cases, each
# session reads an edited copy of its SDC and must fail.

HANDOFF_CHECK_DIR     ?= $(HANDOFF_LOGS)/check
HANDOFF_CHECK_LEVELS  ?= cicely_trk trk_lane
HANDOFF_CHECK_MODES   ?= func shift
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_SDC_EDIT      ?=

HANDOFF_SESSIONS    = $(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_CHECK_MODES),\
                        $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(level).$(mode).$(corner))))

.PHONY: handoff-check handoff-sessions

# Every session runs, also after one has failed, and one that ends
# without its verdict line fails as unable to run.
handoff-check:
	rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/handoff_manifest.py check $(HANDOFF_DIR)
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-sessions > /dev/null 2>&1 || true
	@status=0; \
	for session in $(HANDOFF_SESSIONS); do \
	  log=$(HANDOFF_CHECK_DIR)/$$session.log; name="$$(echo $$session | tr . ' ')"; \
	  grep -E '^(PASS|FAIL|slack|note|      )' $$log || true; \
	  if ! grep -q "^handoff $$name: all passed" $$log; then \
	    grep -q "^handoff $$name: [0-9]* failed" $$log || \
	      echo "FAIL  $$name: no verdict, $$(grep -m 1 -E '^Error|ERROR' $$log || tail -1 $$log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

handoff-sessions: $(HANDOFF_SESSIONS:%=$(HANDOFF_CHECK_DIR)/%.log)

# $(call session_part,session,index) gives its level, mode or corner
session_part = $(word $(2),$(subst ., ,$(1)))

$(HANDOFF_CHECK_DIR)/%.log:
	$(if $(HANDOFF_SDC_EDIT),sed -f $(CURDIR)/$(HANDOFF_SDC_EDIT) \
	  $(HANDOFF_DIR)/$(call session_part,$*,1)/$(call session_part,$*,1).$(call session_part,$*,2).sdc \
	  > $(HANDOFF_CHECK_DIR)/$*.sdc)
	LOAD_LEVEL=$(call session_part,$*,1) LOAD_MODE=$(call session_part,$*,2) \
	  LOAD_CORNER=$(call session_part,$*,3) LOAD_HANDOFF=$(HANDOFF_DIR) LOAD_OUT_DIR=$(HANDOFF_CHECK_DIR) \
	  LOAD_LIBS='$(call handoff_flat_libs,$(call session_part,$*,1),$(call session_part,$*,3))' \
	  LOAD_SDC=$(if $(HANDOFF_SDC_EDIT),$(HANDOFF_CHECK_DIR)/$*.sdc) \
	  $(HANDOFF_STA) $(CURDIR)/scripts/handoff_load.tcl > $@ 2>&1

# ----------------------------------------------------------------------
# Hand-off view check
# ----------------------------------------------------------------------
# For each level, mode and corner, the level's timing view and its flat
# layout are timed in separate sessions under the level's hand-off
# constraints, and every port that the constraints time must have an arc
# in the view no faster than the layout. The sessions are those of the
# load check. Where HANDOFF_VIEW_EDIT names a sed script of tests/cases,
# each session reads an edited copy of its view.

HANDOFF_VIEW_DIR      ?= $(HANDOFF_LOGS)/view_check
HANDOFF_VIEW_EDIT     ?=

.PHONY: handoff-view-check handoff-view-sessions

handoff-view-check:
	rm -rf $(HANDOFF_VIEW_DIR) && mkdir -p $(HANDOFF_VIEW_DIR)
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-view-sessions > /dev/null 2>&1 || true
	@status=0; passed=0; \
	for session in $(HANDOFF_SESSIONS); do \
	  log=$(HANDOFF_VIEW_DIR)/$$session.log; name="$$(echo $$session | tr . ' ')"; \
	  grep -E '^(PASS|FAIL|note|view check)' $$log 2> /dev/null || true; \
	  if grep -q "^view check $$name: all passed" $$log 2> /dev/null; then \
	    passed=$$((passed + 1)); \
	  else \
	    grep -q "^view check $$name: [0-9]* failed" $$log 2> /dev/null || \
	      echo "FAIL  $$name: no verdict, $$(cat $(HANDOFF_VIEW_DIR)/$$session.*log | grep -m 1 -E '^Error|ERROR' || echo no log)"; \
	    status=1; \
	  fi; \
	done; \
	echo "view check: $$passed of $(words $(HANDOFF_SESSIONS)) sessions passed"; \
	exit $$status

handoff-view-sessions: $(HANDOFF_SESSIONS:%=$(HANDOFF_VIEW_DIR)/%.log)

# $(call view_step,session,step)
view_step = VIEW_STEP=$(2) VIEW_LEVEL=$(call session_part,$(1),1) VIEW_MODE=$(call session_part,$(1),2) \
            VIEW_CORNER=$(call session_part,$(1),3) VIEW_HANDOFF=$(HANDOFF_DIR) VIEW_OUT_DIR=$(HANDOFF_VIEW_DIR) \
            VIEW_LIBS='$(call handoff_flat_libs,$(call session_part,$(1),1),$(call session_part,$(1),3))' \
            VIEW_LIB=$(if $(HANDOFF_VIEW_EDIT),$(HANDOFF_VIEW_DIR)/$(1).lib) \
            $(HANDOFF_STA) $(CURDIR)/scripts/handoff_view_check.tcl

# The first session step takes the pins' transitions from the view, the
# second times the layout and the third the view, and compares.
$(HANDOFF_VIEW_DIR)/%.log:
	$(if $(HANDOFF_VIEW_EDIT),sed -f $(CURDIR)/$(HANDOFF_VIEW_EDIT) \
	  $(HANDOFF_DIR)/$(call session_part,$*,1)/$(call session_part,$*,1)_$(call session_part,$*,3).lib \
	  > $(HANDOFF_VIEW_DIR)/$*.lib)
	$(call view_step,$*,slews) > $(HANDOFF_VIEW_DIR)/$*.slews.log 2>&1
	$(call view_step,$*,layout) > $(HANDOFF_VIEW_DIR)/$*.layout.log 2>&1
	$(call view_step,$*,view) > $@ 2>&1

# ======================================================================
# Sign-off
# ======================================================================

# Every level is rebuilt from the committed files: the lane, release
# 1.0's top (T14), release 1.1's top (E10) and release 1.1.1's top, each
# ECO starting from the one before. The newest release is judged. The
# lane is judged before the top, whose level check reads the lane's
# report. Each step runs after a failed one, and a marker file carries
# the verdict. The sign-off runs stand on lines of their own, since make
# runs every line that names $(MAKE) even under -n.
SIGNOFF_FAILED     := build/signoff.failed

# The checksums of release 1.1.1's layouts, to be compared with those of
# their releases, and of release 1.2's
define layout_checksums
	cd $(LANE_BUILD) && sha256sum final.def
	cd $(TOP_BUILD) && sha256sum final.def
	cd $(ECO_BUILD) && sha256sum final.def
	cd $(ECO2_BUILD) && sha256sum final.def
endef

# make signoff judges release 1.2. Release 1.1.1's layouts are rebuilt
# first, since release 1.2's sign-off holds its ports, pins and outline
# against them.
signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory gds-lane views-lane gds-top
	$(MAKE) --no-print-directory eco-start eco-layout
	$(MAKE) --no-print-directory eco2-start eco2-layout
	$(MAKE) --no-print-directory lp-layouts
	$(layout_checksums)
	cd $(LP_LANE_BUILD) && sha256sum final.def
	cd $(LP_TOP_BUILD) && sha256sum final.def
	rm -f $(SIGNOFF_FAILED)
	signoff run signoff/trk_lane_lp.toml --record --out build/signoff_lane_lp -j $(SIGNOFF_JOBS) || touch $(SIGNOFF_FAILED)
	signoff run signoff/cicely_trk_lp.toml --record --out build/signoff_lp -j $(SIGNOFF_JOBS) || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory checks $(LP_CHECKS) || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)

# The earlier releases, each rebuilt and judged as it was signed off.
# Release 1.1's timeout_edge run fails, as that release's known fault.
signoff-1.1.1:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory gds-lane views-lane gds-top
	$(MAKE) --no-print-directory eco-start eco-layout
	$(MAKE) --no-print-directory eco2-start eco2-layout
	$(layout_checksums)
	rm -f $(SIGNOFF_FAILED)
	signoff run signoff/trk_lane.toml --out build/signoff_lane -j $(SIGNOFF_JOBS) || touch $(SIGNOFF_FAILED)
	signoff run signoff/cicely_trk_eco2.toml --out build/signoff_eco2 -j $(SIGNOFF_JOBS) || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory checks $(ECO2_CHECKS) || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)

# The project's checks judge a release's top: its views, its sign-off run
# and its RTL. Release 1.0's top has no fill timeout, so the benches of
# the timeout are left out there.
LP_CHECKS           = $(LP_LEVELS) LANE_SIGNOFF_DIRS=build/signoff_lane_lp TOP_SIGNOFF_DIRS=build/signoff_lp \
                      FOUR_STATE_RTL_DIR=$(LP_SOURCE)/rtl CHECK_SOURCE=$(LP_SOURCE) \
                      CHECK_NAMES='$(CHECK_NAMES) $(LP_CHECK_NAMES)'
ECO2_CHECKS         = TOP_RESULTS=$(ECO2_RESULTS) TOP_SIGNOFF_DIRS=build/signoff_eco2 \
                      FOUR_STATE_RTL_DIR=$(ECO2_SOURCE)/rtl CHECK_SOURCE=$(ECO2_SOURCE)
ECO_CHECKS          = TOP_RESULTS=$(ECO_RESULTS) TOP_SIGNOFF_DIRS=build/signoff_eco \
                      FOUR_STATE_RTL_DIR=$(ECO_SOURCE)/rtl CHECK_SOURCE=$(ECO_SOURCE)
BASE_CHECKS         = CHECK_NAMES='$(filter-out link-fault collector-unit timeout-edge,$(CHECK_NAMES))'

.PHONY: lp-checks eco-checks eco2-checks signoff-1.0 signoff-1.1 signoff-1.1.1

lp-checks: lp-source eco2-source lp-top-base-source
	$(MAKE) --no-print-directory checks $(LP_CHECKS)

eco2-checks: eco2-source
	$(MAKE) --no-print-directory checks $(ECO2_CHECKS)

eco-checks: eco-source
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

signoff-1.1:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory gds-lane views-lane gds-top
	$(MAKE) --no-print-directory eco-start eco-layout
	$(layout_checksums)
	rm -f $(SIGNOFF_FAILED)
	signoff run signoff/trk_lane.toml --out build/signoff_lane -j $(SIGNOFF_JOBS) || touch $(SIGNOFF_FAILED)
	signoff run signoff/cicely_trk_eco.toml --out build/signoff_eco -j $(SIGNOFF_JOBS) || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory checks $(ECO_CHECKS) || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)

signoff-1.0:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory gds-lane views-lane gds-top
	cd $(LANE_BUILD) && sha256sum final.def
	cd $(TOP_BUILD) && sha256sum final.def
	rm -f $(SIGNOFF_FAILED)
	signoff run signoff/trk_lane.toml --out build/signoff_lane -j $(SIGNOFF_JOBS) || touch $(SIGNOFF_FAILED)
	signoff run signoff/cicely_trk.toml --out build/signoff_top -j $(SIGNOFF_JOBS) || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory checks $(BASE_CHECKS) || touch $(SIGNOFF_FAILED)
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

# Continuous integration judges the newest release, release 1.2: the
# lock, the design files, the bench with its coverage at both levels and
# the top's mutants, whose draw spans the lane's RTL too, the lane's flow
# through global placement with its checks and equivalence, and the early
# sign-off of both levels (constraints and taps). The lane's own draw
# is left to make signoff, since with it CI took 29 to 31 minutes. The
# three parts run side by side, with the cores shared out. The flow's
# stages depend on each other through files that make can't see, so its
# make calls run one job at a time.
CI_OUT             := build/ci
CI_CORES           := $(shell nproc)
CI_FLOW_CORES      := 4
CI_LANE_JOBS       := 2
CI_TOP_JOBS        := $(shell echo $$(( $(CI_CORES) - 6 > 1 ? $(CI_CORES) - 6 : 1 )))

.PHONY: ci-top ci-lane ci-layout

ci: lp-source
	$(MAKE) --no-print-directory -k -j 3 ci-top ci-lane ci-layout

ci-top:
	signoff run signoff/cicely_trk_lp.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top -j $(CI_TOP_JOBS)

ci-lane:
	signoff run signoff/trk_lane_lp.toml --only lock,design,coverage --out $(CI_OUT)/lane -j $(CI_LANE_JOBS)

ci-layout:
	status=0; \
	$(MAKE) --no-print-directory -j 1 $(LP_LEVELS) NUM_CORES=$(CI_FLOW_CORES) ci-flow || status=1; \
	$(MAKE) --no-print-directory -j 1 $(LP_LEVELS) NUM_CORES=$(CI_FLOW_CORES) synth-top || status=1; \
	signoff run signoff/trk_lane_lp.toml --early $(LP_LANE_RESULTS)/3_3_place_gp.def --out $(CI_OUT)/lane_early -j $(CI_FLOW_CORES) || status=1; \
	signoff run signoff/cicely_trk_lp.toml --early $(LP_TOP_BUILD)/synth.v --out $(CI_OUT)/top_early -j $(CI_FLOW_CORES) || status=1; \
	exit $$status

clean:
	rm -rf $(LANE_BUILD) $(TOP_BUILD) $(ECO_BUILD) $(ECO2_BUILD) $(LP_BUILD) $(HANDOFF)

# ======================================================================
# Project checks
# ======================================================================

-include tools/checks.mk

# ======================================================================
# Power breakdown
# ======================================================================
# Release 1.1's power by unit, clock and register group at TT, mode
# func, over the whole workload run. The signed-off layouts are
# extracted again, the netlist run of the top with its eight lanes gives
# every net's activity, and an RTL run of the same workload counts how
# often each register group takes a new value. The layouts are read as
# make leaves them and never rebuilt here: make gds-lane, views-lane and
# eco-layout first.

include tools/power.mk

POWER_DIR          ?= $(CURDIR)/build/power
POWER_RUN          ?= P1
POWER_THREADS      := 4
POWER_LANE_DEF     ?= $(LANE_BUILD)/final.def
POWER_TOP_DEF      ?= $(ECO_BUILD)/final.def
POWER_LANE_LEF     ?= $(LANE_ABSTRACT_LEF)
POWER_LANE_LIB     ?= $(LANE_VIEW_DIR)/trk_lane_typical.lib
POWER_SOURCE       ?= $(ECO_SOURCE)
POWER_SIGNOFF_LANE ?= build/signoff_lane/report.json
POWER_SIGNOFF_TOP  ?= build/signoff_eco/report.json
POWER_REPORT_EDIT  ?=
POWER_FROM_PS      ?=

POWER_OPENROAD     := openroad -exit -no_init -no_splash -threads $(POWER_THREADS)
POWER_CELL_LEFS     = $(LEF_DIR)/asap7_tech_1x_201209.lef \
                      $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
POWER_TOP_LEFS      = $(POWER_CELL_LEFS) $(SRAM_LEF) $(POWER_LANE_LEF)
POWER_LANES        := 0 1 2 3 4 5 6 7
POWER_BENCH        := model/trk_model_pkg.sv tb/trk_bench_pkg.sv tb/trk_bench_if.sv tb/ring_host.sv \
                      tb/stream_monitor.sv tb/trk_bench_tests.sv tb/cicely_trk_tb.sv
POWER_RTL           = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))

POWER_LANE_OUT      = $(POWER_DIR)/trk_lane
POWER_TOP_OUT       = $(POWER_DIR)/cicely_trk

.PHONY: power-breakdown power-tables

power-breakdown: $(POWER_DIR)/tables.rst

# $(call power_session,step,level,out,def,lefs,libs) with settings in the environment
power_session = POWER_STEP=$(1) POWER_LEVEL=$(2) POWER_OUT=$(3) POWER_DEF=$(4) POWER_LEFS='$(5)' \
                POWER_LIBS='$(6)' POWER_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) \
                $(POWER_OPENROAD) $(CURDIR)/scripts/power_breakdown.tcl > $(3)/$(1).log 2>&1 \
                || { grep -m 3 -E '^Error|ERROR' $(3)/$(1).log || tail -3 $(3)/$(1).log; exit 1; }

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------

$(POWER_DIR)/views.done: $(wildcard $(POWER_LANE_DEF) $(POWER_TOP_DEF)) scripts/power_breakdown.tcl
	@for input in $(POWER_LANE_DEF) $(POWER_TOP_DEF) $(POWER_LANE_LEF) $(POWER_LANE_LIB); do \
	  test -f $$input || { echo "power breakdown: $$input is missing (make gds-lane views-lane eco-layout)"; exit 1; }; \
	done
	mkdir -p $(POWER_LANE_OUT) $(POWER_TOP_OUT)
	$(call power_session,views,trk_lane,$(POWER_LANE_OUT),$(POWER_LANE_DEF),$(POWER_CELL_LEFS),\
	  $(call asap7_libs,TT))
	$(call power_session,views,cicely_trk,$(POWER_TOP_OUT),$(POWER_TOP_DEF),$(POWER_TOP_LEFS),\
	  $(call asap7_libs,TT) $(SRAM_LIB) $(POWER_LANE_LIB))
	touch $@

# ----------------------------------------------------------------------
# Workload runs
# ----------------------------------------------------------------------

$(POWER_DIR)/models/models.f: scripts/sim_models.sh
	scripts/sim_models.sh $(KIT_MODELS) $(POWER_DIR)/models

$(POWER_DIR)/netlist/activity.saif: $(POWER_DIR)/views.done $(POWER_DIR)/models/models.f \
                                    $(POWER_SOURCE)/patched tools/power.mk
	rm -rf $(POWER_DIR)/netlist && mkdir -p $(POWER_DIR)/netlist
	{ cat $(POWER_DIR)/models/models.f; echo $(POWER_SOURCE)/tb/models/fakeram_256x64.sv; \
	  echo $(POWER_LANE_OUT)/trk_lane.v; echo $(POWER_TOP_OUT)/cicely_trk.v; \
	  echo $(POWER_SOURCE)/rtl/common/trk_pkg.sv; \
	  for file in $(POWER_BENCH); do echo $(POWER_SOURCE)/$$file; done; } > $(POWER_DIR)/netlist/files.f
	$(call power_netlist_run,$(POWER_DIR)/netlist,$(POWER_FROM_PS))
	grep -q '^BENCH PASS' $(POWER_DIR)/netlist/sim.log

$(POWER_DIR)/rtl/update_monitor.sv: $(POWER_DIR)/views.done scripts/power_breakdown.py
	mkdir -p $(POWER_DIR)/rtl
	python3 scripts/power_breakdown.py monitor --clock cicely_trk_tb.clk_core --top-scope cicely_trk_tb.dut \
	  --netlist $(POWER_LANE_OUT)/trk_lane.v=cicely_trk_tb.dut.u_lane0 \
	  --netlist $(POWER_TOP_OUT)/cicely_trk.v=cicely_trk_tb.dut --out $@

$(POWER_DIR)/rtl/sim.log: $(POWER_DIR)/rtl/update_monitor.sv $(POWER_DIR)/models/models.f \
                          $(POWER_SOURCE)/patched tools/power.mk
	{ cat $(POWER_DIR)/models/models.f; echo $(POWER_SOURCE)/tb/models/fakeram_256x64.sv; \
	  for file in $(POWER_RTL) $(POWER_BENCH); do echo $(POWER_SOURCE)/$$file; done; \
	  echo $(POWER_DIR)/rtl/update_monitor.sv; } > $(POWER_DIR)/rtl/files.f
	$(call power_rtl_run,$(POWER_DIR)/rtl)
	grep -q '^BENCH PASS' $@

# ----------------------------------------------------------------------
# Power sessions
# ----------------------------------------------------------------------
# The lane's session writes lane 0 instance by instance and sums the
# other seven lanes, each with its own activity.

# The timer propagates no activity past the clock-to-output arcs of the
# SRAM and the lane view, and drops the activity set on the nets behind
# them, so that 750 repeaters behind the lanes' outputs counted zero.
# The power session reads copies of the two views with these arcs made
# combinational. Timing is not read from them.
POWER_MACRO_LIBS    = $(POWER_DIR)/libs/fakeram_256x64.lib $(POWER_DIR)/libs/trk_lane_typical.lib

$(POWER_DIR)/libs/%.lib: $(wildcard $(SRAM_LIB) $(POWER_LANE_LIB))
	mkdir -p $(POWER_DIR)/libs
	sed 's/timing_type : rising_edge;/timing_type : combinational;/' \
	  $(filter %/$*.lib,$(SRAM_LIB) $(POWER_LANE_LIB)) > $@

$(POWER_DIR)/power.done: $(POWER_DIR)/netlist/activity.saif $(POWER_MACRO_LIBS) scripts/power_breakdown.tcl
	python3 scripts/power_breakdown.py activity --saif $< \
	  --scope cicely_trk_tb/dut=$(POWER_TOP_OUT)/activity.tsv \
	  $(foreach lane,$(POWER_LANES),--scope cicely_trk_tb/dut/u_lane$(lane)=$(POWER_LANE_OUT)/activity_lane$(lane).tsv)
	POWER_SDC=$(LANE_SDC) POWER_SPEF=$(POWER_LANE_OUT)/trk_lane.spef \
	  POWER_ACTIVITY='$(foreach lane,$(POWER_LANES),u_lane$(lane) $(POWER_LANE_OUT)/activity_lane$(lane).tsv)' \
	  $(call power_session,power,trk_lane,$(POWER_LANE_OUT),$(POWER_LANE_DEF),$(POWER_CELL_LEFS),\
	    $(call asap7_libs,TT))
	POWER_SDC=$(TOP_SDC) POWER_SPEF=$(POWER_TOP_OUT)/cicely_trk.spef \
	  POWER_ACTIVITY='dut $(POWER_TOP_OUT)/activity.tsv' \
	  $(call power_session,power,cicely_trk,$(POWER_TOP_OUT),$(POWER_TOP_DEF),$(POWER_TOP_LEFS),\
	    $(call asap7_libs,TT) $(POWER_MACRO_LIBS))
	touch $@

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------
# Where POWER_REPORT_EDIT names a sed script of tests/cases, the tables
# read an edited copy of the lane's power report and must fail.

POWER_LANE_REPORT   = $(if $(POWER_REPORT_EDIT),$(POWER_DIR)/edited/instances.tsv,$(POWER_LANE_OUT)/instances.tsv)

$(POWER_DIR)/tables.rst: $(POWER_DIR)/power.done $(POWER_DIR)/rtl/sim.log scripts/power_breakdown.py
	$(MAKE) --no-print-directory power-tables

power-tables:
	$(if $(POWER_REPORT_EDIT),mkdir -p $(POWER_DIR)/edited && \
	  sed -f $(CURDIR)/$(POWER_REPORT_EDIT) $(POWER_LANE_OUT)/instances.tsv > $(POWER_LANE_REPORT))
	python3 scripts/power_breakdown.py tables --run $(POWER_RUN) \
	  --lane $(POWER_LANE_OUT) --lane-instances $(POWER_LANE_REPORT) --top $(POWER_TOP_OUT) \
	  --lane-activity $(POWER_LANE_OUT)/activity_lane0.tsv \
	  --lane-rtl-scope cicely_trk_tb.dut.u_lane0 --top-rtl-scope cicely_trk_tb.dut \
	  $(foreach lef,$(POWER_CELL_LEFS) $(SRAM_LEF) $(POWER_LANE_LEF),--lef $(lef)) \
	  --updates $(POWER_DIR)/rtl/sim.log --netlist-log $(POWER_DIR)/netlist/sim.log \
	  $(if $(POWER_FROM_PS),--from-ps $(POWER_FROM_PS)) \
	  --limits signoff/cicely_trk.limits.toml \
	  $(if $(wildcard $(POWER_SIGNOFF_LANE)),--signoff-lane $(POWER_SIGNOFF_LANE)) \
	  $(if $(wildcard $(POWER_SIGNOFF_TOP)),--signoff-top $(POWER_SIGNOFF_TOP)) \
	  --out $(if $(POWER_REPORT_EDIT),$(POWER_DIR)/edited/tables.rst,$(POWER_DIR)/tables.rst) \
	  --summary $(if $(POWER_REPORT_EDIT),$(POWER_DIR)/edited/summary.json,$(POWER_DIR)/summary.json)
