# ======================================================================
# eco.mk
# Functional ECO stage on a routed top
# ======================================================================

ECO_SCRIPTS        := $(wildcard flow/cicely_trk/eco/*.tcl)
ECO_PLAN_LEFS      := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                      $(SRAM_LEF) $(LANE_ABSTRACT_LEF)
ECO_PLAN_LIBS       = $(call asap7_libs,SS)

# $(call eco_flow,build) runs the stock flow's variant eco in a build
eco_flow = $(call flow,$(1),flow/cicely_trk/config.mk,$(TOP_SDC)) FLOW_VARIANT=eco \
           LANE_ABSTRACT_DIR=$(LANE_VIEW_DIR) LANE_GDS=$(LANE_GDS)

# ----------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------
# $(call eco_stage,name,build,start_build,start_netlist,prefix) plans the
# change from the start layout's netlist to the build's synthesized one,
# and edits the start's routed database into it. The planner reuses start
# gates by name, so the start netlist must name them as the layout does:
# T14 keeps the names of its synthesis, and an ECO top gives the new cells
# and nets names of its own, which the next ECO's prefix keeps apart. The
# scan outputs are rewired by the layout, so their cones are no endpoints
# of the comparison. The edit runs as one
# session of the stock flow's variant eco, which leaves 5_route.odb and
# its constraints, and the stock finishing steps then give the final
# database, netlist, parasitics, report and GDS.

define eco_stage
.PHONY: $(1)-plan $(1)-layout

$(1)-plan: $(2)/plan/plan.txt

$(2)/plan/plan.txt: $(2)/synth.v $(2)/start.sha256 scripts/eco_plan.py
	mkdir -p $(2)/plan
	python3 scripts/eco_plan.py --old $(4) --new $(2)/synth.v --prefix $(5) \
	  --start-def $(3)/final.def $$(ECO_PLAN_LEFS:%=--lef %) $$(ECO_PLAN_LIBS:%=--lib %) \
	  --clock clk_core --clock clk_ring --keep-port 'scan_out*' --solver '$$(SAT_SOLVER)' \
	  --plan $$@.part --summary $(2)/plan/summary.txt > $(2)/plan/plan.log 2>&1 \
	  || { tail -3 $(2)/plan/plan.log; exit 1; }
	mv $$@.part $$@
	cat $(2)/plan/plan.log

$(1)-layout: $(2)/final.gds

$(2)/final.gds: $(2)/plan/plan.txt $(2)/start.sha256 $$(TOP_SDC) $$(LANE_ABSTRACT_LEF) \
                $$(LANE_GDS) $$(ECO_SCRIPTS) flow/cicely_trk/config.mk tools/eco_settings.tcl
	rm -rf $(2)/flow && mkdir -p $(2)/reports
	$$(call eco_flow,$(2)) ECO_START_ODB=$(3)/final.odb ECO_PLAN=$(2)/plan/plan.txt \
	  ECO_SETTINGS=$$(TOOLS_DIR)/eco_settings.tcl ECO_NAME_PREFIX=$(5) \
	  RUN_SCRIPT=$$(CURDIR)/flow/cicely_trk/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco run > /dev/null
	grep "FLW-9835" $(2)/flow/logs/asap7/cicely_trk/eco/5_eco.log
	$$(call eco_flow,$(2)) $$(FINISH_STEPS)
	cp $(2)/flow/results/asap7/cicely_trk/eco/6_final.def $(2)/final.def
	cp $(2)/flow/results/asap7/cicely_trk/eco/6_final.odb $(2)/final.odb
	cp $(2)/flow/results/asap7/cicely_trk/eco/6_final.gds $$@
endef

ECO_RESULTS        := $(ECO_BUILD)/flow/results/asap7/cicely_trk/eco
ECO2_RESULTS       := $(ECO2_BUILD)/flow/results/asap7/cicely_trk/eco
