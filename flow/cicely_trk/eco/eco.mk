# ======================================================================
# eco.mk
# Release 1.1 ECO layout on the routed top
# ======================================================================

ECO_PLAN_DIR       := $(ECO_BUILD)/plan
ECO_PLAN           := $(ECO_PLAN_DIR)/plan.txt
ECO_RESULTS        := $(ECO_BUILD)/flow/results/asap7/cicely_trk/eco
ECO_LOGS           := $(ECO_BUILD)/flow/logs/asap7/cicely_trk/eco
ECO_SCRIPTS        := $(wildcard flow/cicely_trk/eco/*.tcl)

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

ECO_PLAN_LEFS      := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                      $(SRAM_LEF) $(LANE_ABSTRACT_LEF)
ECO_PLAN_LIBS       = $(call asap7_libs,SS)

.PHONY: eco-plan

eco-plan: $(ECO_PLAN)

# The scan outputs are rewired by the layout, so their cones are no
# endpoints of the comparison.
$(ECO_PLAN): $(TOP_BUILD)/synth.v $(ECO_BUILD)/synth.v $(ECO_BUILD)/start.sha256 scripts/eco_plan.py
	mkdir -p $(ECO_PLAN_DIR)
	python3 scripts/eco_plan.py --old $(TOP_BUILD)/synth.v --new $(ECO_BUILD)/synth.v \
	  --start-def $(ECO_START_DEF) $(ECO_PLAN_LEFS:%=--lef %) $(ECO_PLAN_LIBS:%=--lib %) \
	  --clock clk_core --clock clk_ring --keep-port 'scan_out*' --solver '$(SAT_SOLVER)' \
	  --plan $@.part --summary $(ECO_PLAN_DIR)/summary.txt > $(ECO_PLAN_DIR)/plan.log 2>&1 \
	  || { tail -3 $(ECO_PLAN_DIR)/plan.log; exit 1; }
	mv $@.part $@
	cat $(ECO_PLAN_DIR)/plan.log

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The edit runs as one session of the stock flow's variant eco, which
# leaves 5_route.odb and its constraints. The stock finishing steps then
# give the final database, netlist, parasitics, report and GDS.
eco_flow = $(call flow,$(ECO_BUILD),flow/cicely_trk/config.mk,$(TOP_SDC)) FLOW_VARIANT=eco \
           LANE_ABSTRACT_DIR=$(LANE_VIEW_DIR) LANE_GDS=$(LANE_GDS)

eco-layout: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.gds: $(ECO_PLAN) $(ECO_BUILD)/start.sha256 $(TOP_SDC) $(LANE_ABSTRACT_LEF) \
                        $(LANE_GDS) $(ECO_SCRIPTS) flow/cicely_trk/config.mk tools/eco_settings.tcl
	rm -rf $(ECO_BUILD)/flow && mkdir -p $(ECO_BUILD)/reports
	$(eco_flow) ECO_START_ODB=$(ECO_START_ODB) ECO_PLAN=$(ECO_PLAN) ECO_SETTINGS=$(TOOLS_DIR)/eco_settings.tcl \
	  RUN_SCRIPT=$(CURDIR)/flow/cicely_trk/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco run > /dev/null
	grep "FLW-9835" $(ECO_LOGS)/5_eco.log
	$(eco_flow) $(FINISH_STEPS)
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $@
