# ======================================================================
# checks.mk
# Project checks beside the sign-off command
# ======================================================================

SIMULATOR          := poppy

CHECKS_DIR         := $(CURDIR)/build/checks
VIEWS_DIR          := $(CHECKS_DIR)/views
MODELS_DIR         := $(CHECKS_DIR)/models
KIT_MODELS         := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Sources of the newest release, which the RTL benches below read
CHECK_SOURCE       ?= $(ECO2_SOURCE)

LANE_SIGNOFF_DIRS  ?= build/signoff_lane build/signoff/trk_lane
TOP_SIGNOFF_DIRS   ?= build/signoff_top build/signoff/cicely_trk

# Where a check's input is replaced by one of tests/cases, the check
# must fail.
SCAN_NETLIST_EDIT  ?=
FOUR_STATE_PATCH   ?=
FLAT_FUNC_SDC      ?= constraints/cicely_trk.func.sdc
FLAT_SHIFT_SDC     ?= constraints/cicely_trk.shift.sdc
CLOCK_ARRIVALS     ?=
TARGET_TOP_DEF     ?=
DIVIDER_TOP_EDIT   ?=
PCODE_PATCH        ?=
COLLECTOR_PATCH    ?=

CLOCK_TABLE        := doc/clock_table.rst

.PHONY: checks views sim-models scan-shift four-state divider-phase flat-timing clock-table targets \
        pcode-bench link-fault

# A session that ends without its verdict line fails as unable to run.
# $(call verdict,name,log)
verdict = if grep -q "^$(1): all passed" $(2); then true; \
          elif grep -q "^$(1): [0-9]* failed" $(2); then false; \
          else echo "FAIL  $(1): no verdict, $$(grep -m 1 -E '^Error|ERROR' $(2) || tail -1 $(2))"; false; fi

# Every check runs, also after one has failed.
# A check that fails while signoff/pending lists it as checks:NAME
# is reported open, as the sign-off command reports its own pending items.
CHECK_NAMES        ?= scan-shift four-state divider-phase flat-timing clock-table targets pcode-bench link-fault \
                      collector-unit timeout-edge

checks:
	@status=0; \
	for check in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory $$check && continue; \
	  if grep -q "^checks:$$check " signoff/pending; then \
	    echo "OPEN  $$check: $$(grep "^checks:$$check " signoff/pending | cut -d' ' -f2- | sed 's/^ *//')"; \
	  else \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ======================================================================
# Netlists and parasitics
# ======================================================================
# Each level's views come from its sign-off run where that is newest,
# else from the flow's final results, else from its latest layout,
# extracted where it is routed and estimated from placement before.

# $(call export_views,level,results,signoff_dirs,libraries)
define export_views
	@mkdir -p $(VIEWS_DIR)/$(1)
	@VIEW_LEVEL=$(1) VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_RESULTS=$(2) VIEW_SIGNOFF_DIRS='$(3)' \
	VIEW_LIBS='$(4)' PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(CURDIR)/scripts/export_views.tcl \
	  > $(VIEWS_DIR)/$(1)/export.log 2>&1 || { tail -5 $(VIEWS_DIR)/$(1)/export.log; exit 1; }
	@grep '^views of' $(VIEWS_DIR)/$(1)/export.log
endef

views:
	$(call export_views,trk_lane,$(LANE_RESULTS),$(LANE_SIGNOFF_DIRS),$(call asap7_libs,SS))
	$(call export_views,cicely_trk,$(TOP_RESULTS),$(TOP_SIGNOFF_DIRS),\
	  $(call asap7_libs,SS) $(SRAM_LIB) $(LANE_BUILD)/abstract/trk_lane_slow.lib)

sim-models:
	@scripts/sim_models.sh $(KIT_MODELS) $(MODELS_DIR)

# ======================================================================
# Scan shift
# ======================================================================
# Both levels' netlists, the top with all eight lanes. The scan flops are
# counted from the netlists, and the chains must hold every one.

SCAN_DIR           := $(CHECKS_DIR)/scan_shift

# $(call scan_flops,netlist)
scan_flops = $$(grep -c '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]* ' $(1))

# $(call scan_shift,name,netlists,defines,flops)
define scan_shift
	mkdir -p $(SCAN_DIR)/$(1); \
	for netlist in $(2); do \
	  sed -f $(if $(SCAN_NETLIST_EDIT),$(CURDIR)/$(SCAN_NETLIST_EDIT),/dev/null) $$netlist \
	    > $(SCAN_DIR)/$(1)/$$(basename $$(dirname $$netlist)).v; \
	done; \
	{ cat $(MODELS_DIR)/models.f; echo $(CURDIR)/tb/models/fakeram_256x64.sv; \
	  for netlist in $(2); do echo $(SCAN_DIR)/$(1)/$$(basename $$(dirname $$netlist)).v; done; \
	  echo $(CURDIR)/tb/scan_shift_tb.sv; } > $(SCAN_DIR)/$(1)/files.f; \
	cd $(SCAN_DIR)/$(1) && $(SIMULATOR) sim -f files.f --top scan_shift_tb $(3) -nospecify \
	  --threads $(NUM_CORES) --seed 1 +scan_flops=$(4) > sim.log 2>&1; \
	grep -E '^(PASS|FAIL)|SCAN SHIFT' $(SCAN_DIR)/$(1)/sim.log | sed 's/^/$(1): /'; \
	grep -q 'SCAN SHIFT PASS' $(SCAN_DIR)/$(1)/sim.log || { grep -q 'SCAN SHIFT FAIL' $(SCAN_DIR)/$(1)/sim.log \
	  || echo "FAIL  $(1): no verdict, $$(tail -1 $(SCAN_DIR)/$(1)/sim.log)"; false; }
endef

scan-shift: views sim-models
	@status=0; \
	lane_flops=$(call scan_flops,$(VIEWS_DIR)/trk_lane/netlist.v); \
	top_flops=$(call scan_flops,$(VIEWS_DIR)/cicely_trk/netlist.v); \
	( $(call scan_shift,trk_lane,$(VIEWS_DIR)/trk_lane/netlist.v,,$$lane_flops) ) || status=1; \
	( $(call scan_shift,cicely_trk,$(VIEWS_DIR)/trk_lane/netlist.v $(VIEWS_DIR)/cicely_trk/netlist.v,\
	    -D SCAN_TOP,$$((top_flops + 8 * lane_flops))) ) || status=1; \
	exit $$status

# ======================================================================
# Four-state
# ======================================================================
# The RTL and the netlists start from unknown values. Assertions are
# left out, since their disable iff sees the unknown core reset before
# the synchronizers fill and fails in four states only.

FOUR_STATE_DIR     := $(CHECKS_DIR)/four_state
FOUR_STATE_RTL_DIR ?= rtl
FOUR_STATE_RTL     = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# $(call four_state,name,files)
define four_state
	mkdir -p $(FOUR_STATE_DIR)/$(1); \
	{ cat $(MODELS_DIR)/models.f; for file in $(2); do echo $$file; done; \
	  echo $(CURDIR)/tb/four_state_tb.sv; } > $(FOUR_STATE_DIR)/$(1)/files.f; \
	cd $(FOUR_STATE_DIR)/$(1) && $(SIMULATOR) sim -f files.f --top four_state_tb -nospecify \
	  --threads $(NUM_CORES) --seed 1 > sim.log 2>&1; \
	grep -m 10 '^unknown' $(FOUR_STATE_DIR)/$(1)/sim.log; \
	if grep -q 'FOUR-STATE PASS' $(FOUR_STATE_DIR)/$(1)/sim.log; then \
	  echo "PASS  $(1): $$(grep -o 'FOUR-STATE PASS.*' $(FOUR_STATE_DIR)/$(1)/sim.log)"; \
	else \
	  echo "FAIL  $(1): $$(grep -o 'FOUR-STATE FAIL.*' $(FOUR_STATE_DIR)/$(1)/sim.log || tail -1 $(FOUR_STATE_DIR)/$(1)/sim.log)"; \
	  false; \
	fi
endef

four-state: views sim-models
	rm -rf $(FOUR_STATE_DIR)/source && mkdir -p $(FOUR_STATE_DIR)/source
	cp -r $(FOUR_STATE_RTL_DIR) $(FOUR_STATE_DIR)/source/rtl
	$(if $(FOUR_STATE_PATCH),patch -d $(FOUR_STATE_DIR)/source -p1 < $(FOUR_STATE_PATCH))
	@status=0; \
	( $(call four_state,rtl,$(addprefix $(FOUR_STATE_DIR)/source/,$(FOUR_STATE_RTL)) \
	    $(CURDIR)/tb/models/fakeram_256x64.sv) ) || status=1; \
	( $(call four_state,netlist,$(CURDIR)/tb/models/fakeram_256x64.sv \
	    $(VIEWS_DIR)/trk_lane/netlist.v $(VIEWS_DIR)/cicely_trk/netlist.v) ) || status=1; \
	exit $$status

# ======================================================================
# Divider phase
# ======================================================================
# The top with all eight lanes, from unknown values, through four core
# resets. The bench logs every divider's clear, count, gate enables and
# gate edges in the first core cycles after each clear, and the table
# script judges the log.

DIVIDER_DIR        := $(CHECKS_DIR)/divider_phase
DIVIDER_SEED       ?= 1
DIVIDER_LANES      := $(foreach lane,0 1 2 3 4 5 6 7,dut.u_lane$(lane))
DIVIDER_TABLE      := $(if $(DIVIDER_TOP_EDIT),$(DIVIDER_DIR)/divider_table.rst,doc/divider_table.rst)

# Probe assignments for the bench from the divider cells, found by name.
# A register is read from Q, or from QN inverted where that pin is the
# one connected.
define DIVIDER_PROBES_AWK
BEGIN {
  wanted["u_clock_divider.count[0]"]          = "divider_count[@][0]"
  wanted["u_clock_divider.count[1]"]          = "divider_count[@][1]"
  wanted[clear]                               = "divider_clear[@]"
  wanted["u_clock_divider.u_half_gate.u_icg"] = "half"
  wanted["u_clock_divider.u_qtr_gate.u_icg"]  = "qtr"
  scope_count = split(scopes, scope, " ")
}

$$1 !~ /^\./ && $$3 ~ /^\(/ {
  name = $$2
  bare = name
  sub(/^\\/, "", bare)
  sub(/\$$.*/, "", bare)
}

(bare in wanted) && !(bare in found) {
  probe = wanted[bare]
  if (probe == "half" || probe == "qtr") {
    found[bare] = 1
    for (s = 1; s <= scope_count; s++) {
      printf "  assign %s_enable[%d] = %s.%s .ENA;\n", probe, first + s - 1, scope[s], name
      printf "  assign %s_clock[%d] = %s.%s .GCLK;\n", probe, first + s - 1, scope[s], name
    }
  } else if (/\.QN?\(/) {
    found[bare] = 1
    state = /\.QN\(/ ? "~%s.%s .QN" : "%s.%s .Q"
    for (s = 1; s <= scope_count; s++) {
      target = probe
      sub(/@/, first + s - 1, target)
      printf "  assign %s = " state ";\n", target, scope[s], name
    }
  }
}

END {
  for (bare in wanted) {
    if (!(bare in found)) {
      print "FAIL  divider phase: no cell " bare " in " FILENAME > "/dev/stderr"
      missing = 1
    }
  }
  exit missing
}
endef

# $(call view_netlist,level) names the netlist behind a level's views
view_netlist = $$(if [ -L $(VIEWS_DIR)/$(1)/netlist.v ]; \
                  then readlink $(VIEWS_DIR)/$(1)/netlist.v | sed "s|^$(realpath build)/|build/|"; \
                  else echo "$$(awk '$$1 == "source" { print $$2 }' $(VIEWS_DIR)/$(1)/views.txt)"; fi)

divider-phase: export DIVIDER_PROBES_AWK := $(DIVIDER_PROBES_AWK)
divider-phase: views sim-models
	rm -rf $(DIVIDER_DIR) && mkdir -p $(DIVIDER_DIR)
	sed -f $(if $(DIVIDER_TOP_EDIT),$(CURDIR)/$(DIVIDER_TOP_EDIT),/dev/null) \
	  $(VIEWS_DIR)/cicely_trk/netlist.v > $(DIVIDER_DIR)/cicely_trk.v
	cp $(VIEWS_DIR)/trk_lane/netlist.v $(DIVIDER_DIR)/trk_lane.v
	@{ awk -v clear=u_reset_control.div_clear -v scopes=dut -v first=0 \
	    "$$DIVIDER_PROBES_AWK" $(DIVIDER_DIR)/cicely_trk.v && \
	  awk -v clear=u_lane_ports.div_clear -v scopes='$(DIVIDER_LANES)' -v first=1 \
	    "$$DIVIDER_PROBES_AWK" $(DIVIDER_DIR)/trk_lane.v; } > $(DIVIDER_DIR)/divider_probes.svh
	@{ cat $(MODELS_DIR)/models.f; echo $(CURDIR)/tb/models/fakeram_256x64.sv; \
	  echo $(DIVIDER_DIR)/trk_lane.v; echo $(DIVIDER_DIR)/cicely_trk.v; \
	  echo $(CURDIR)/tb/divider_phase_tb.sv; } > $(DIVIDER_DIR)/files.f
	@status=0; \
	( cd $(DIVIDER_DIR) && $(SIMULATOR) sim -f files.f -I $(DIVIDER_DIR) --top divider_phase_tb -nospecify \
	    --threads $(NUM_CORES) --seed $(DIVIDER_SEED) +seed=$(DIVIDER_SEED) \
	    +top_netlist=$(call view_netlist,cicely_trk) +lane_netlist=$(call view_netlist,trk_lane) \
	    +netlist_edit=$(or $(DIVIDER_TOP_EDIT),none) > sim.log 2>&1 ) || status=1; \
	grep -q '^DIVIDER PHASE LOGGED' $(DIVIDER_DIR)/sim.log || { status=1; \
	  echo "FAIL  divider phase: no log, $$(grep -m 1 -E 'FAIL|[Ee]rror' $(DIVIDER_DIR)/sim.log || tail -1 $(DIVIDER_DIR)/sim.log)"; }; \
	python3 scripts/divider_table.py --log $(DIVIDER_DIR)/divider_phase.log --table $(DIVIDER_TABLE) || status=1; \
	exit $$status

# ======================================================================
# Flat timing
# ======================================================================
# One session per mode and corner. Each writes its slack, its worst
# paths and the clock arrivals at every register and SRAM.

FLAT_DIR           := $(CHECKS_DIR)/flat_timing
FLAT_LIBS_slow      = $(call asap7_libs,SS) $(SRAM_LIB)
FLAT_LIBS_fast      = $(call asap7_libs,FF) $(SRAM_LIB)
FLAT_SDC_func       = $(FLAT_FUNC_SDC)
FLAT_SDC_shift      = $(FLAT_SHIFT_SDC)

# $(call flat_session,mode,corner)
define flat_session
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(CURDIR)/$(FLAT_SDC_$(1)) \
	FLAT_SETTINGS=$(TOOLS_DIR)/timer_settings.tcl \
	FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_TOP_VIEWS=$(VIEWS_DIR)/cicely_trk \
	FLAT_LANE_VIEWS=$(VIEWS_DIR)/trk_lane FLAT_OUT_DIR=$(FLAT_DIR) \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(CURDIR)/scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/$(1)_$(2).log 2>&1; \
	grep -E '^(PASS|FAIL|note|boundary)' $(FLAT_DIR)/$(1)_$(2).log; \
	$(call verdict,flat $(1) $(2),$(FLAT_DIR)/$(1)_$(2).log)
endef

flat-timing: views
	mkdir -p $(FLAT_DIR)
	@status=0; \
	( $(call flat_session,func,slow) ) || status=1; \
	( $(call flat_session,func,fast) ) || status=1; \
	( $(call flat_session,shift,slow) ) || status=1; \
	( $(call flat_session,shift,fast) ) || status=1; \
	exit $$status

# ======================================================================
# Clock table
# ======================================================================
# Made from the functional sessions of the flat timing, which are run
# again where their arrivals are missing or older than the views.

# $(call arrivals_stale,corner)
arrivals_stale = [ ! $(FLAT_DIR)/func_$(1).arrivals -nt $(VIEWS_DIR)/cicely_trk/views.txt ] || \
                 [ ! $(FLAT_DIR)/func_$(1).arrivals -nt $(VIEWS_DIR)/trk_lane/views.txt ]

clock-table: $(if $(CLOCK_ARRIVALS),,views)
ifeq ($(CLOCK_ARRIVALS),)
	mkdir -p $(FLAT_DIR)
	@if $(call arrivals_stale,slow); then ( $(call flat_session,func,slow) ) > /dev/null || true; fi
	@if $(call arrivals_stale,fast); then ( $(call flat_session,func,fast) ) > /dev/null || true; fi
	python3 scripts/clock_table.py --slow $(FLAT_DIR)/func_slow.arrivals \
	  --fast $(FLAT_DIR)/func_fast.arrivals --table $(CLOCK_TABLE)
else
	mkdir -p $(CHECKS_DIR)/clock_table
	python3 scripts/clock_table.py --slow $(CLOCK_ARRIVALS) --fast $(CLOCK_ARRIVALS) \
	  --table $(CHECKS_DIR)/clock_table/clock_table.rst
endif

# ======================================================================
# Targets
# ======================================================================
# The lane's utilization is read from its floorplan, the rest from the
# layout of each level that the other checks' views came from.

TARGETS_DIR        := $(CHECKS_DIR)/targets

# $(call views_layout,level)
views_layout = $$(awk '$$1 == "layout" { print $$2 }' $(VIEWS_DIR)/$(1)/views.txt)

# $(call check_targets,level,stage,def,macro_lefs)
define check_targets
	mkdir -p $(TARGETS_DIR); \
	def=$(3); test -n "$$def" || { echo "FAIL  no layout of $(1)"; exit 1; }; \
	TARGET_LEVEL=$(1) TARGET_STAGE=$(2) TARGET_DEF=$$def TARGET_MACRO_LEFS='$(4)' \
	TARGET_LANE_COUNTS=$(TARGETS_DIR)/lane_counts.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(CURDIR)/scripts/check_targets.tcl \
	  > $(TARGETS_DIR)/$(1)_$(2).log 2>&1; \
	grep -E '^(PASS|FAIL|note|layout)' $(TARGETS_DIR)/$(1)_$(2).log; \
	$(call verdict,targets $(1) $(2),$(TARGETS_DIR)/$(1)_$(2).log)
endef

targets: views
	rm -f $(TARGETS_DIR)/lane_counts.txt
	@status=0; \
	( $(call check_targets,trk_lane,floorplan,$(LANE_RESULTS)/2_floorplan.def,) ) || status=1; \
	( $(call check_targets,trk_lane,layout,$(call views_layout,trk_lane),) ) || status=1; \
	( $(call check_targets,cicely_trk,layout,$(if $(TARGET_TOP_DEF),$(CURDIR)/$(TARGET_TOP_DEF),$(call views_layout,cicely_trk)),\
	    $(SRAM_LEF) $(LANE_ABSTRACT_LEF)) ) || status=1; \
	exit $$status

# ======================================================================
# P-code generator bench
# ======================================================================
# The generator alone across two sequence restarts, 10.2 million chips,
# which the top's bench can't reach in its time. The mutant check puts
# its mutants into a flattened top that this bench does not read, so the
# bench runs here, and PCODE_PATCH plants a fault in a copy of the RTL.

PCODE_DIR          := $(CHECKS_DIR)/pcode_bench

pcode-bench:
	rm -rf $(PCODE_DIR) && mkdir -p $(PCODE_DIR)/source
	cp -r rtl $(PCODE_DIR)/source/
	$(if $(PCODE_PATCH),patch -s -d $(PCODE_DIR)/source -p1 < $(PCODE_PATCH))
	printf '%s\n' $(PCODE_DIR)/source/rtl/common/trk_pkg.sv $(PCODE_DIR)/source/rtl/lane/pcode_gen.sv \
	  $(CURDIR)/model/trk_model_pkg.sv $(CURDIR)/tb/pcode_gen_tb.sv > $(PCODE_DIR)/files.f
	@status=0; \
	( cd $(PCODE_DIR) && $(SIMULATOR) sim -f files.f --top pcode_gen_tb --seed 1 > sim.log 2>&1 ) || status=1; \
	grep -E 'restarts at|chips checked' $(PCODE_DIR)/sim.log || true; \
	if [ $$status -eq 0 ] && tail -1 $(PCODE_DIR)/sim.log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(PCODE_DIR)/sim.log; then \
	  echo "PASS  pcode bench"; \
	else \
	  echo "FAIL  pcode bench: $$(grep -m 1 -E 'BENCH FAIL|[Ee]rror' $(PCODE_DIR)/sim.log || tail -1 $(PCODE_DIR)/sim.log)"; \
	  false; \
	fi

# ======================================================================
# Link fault bench
# ======================================================================
# The bench of release 1.1 and later that withholds lane reports by forcing the top's
# report links. It reaches inside the design, so it runs here and not in
# the sign-off command's bench, whose mutant check flattens the design.
# LINK_RTL_DIR=rtl runs it on release 1.0's RTL, where it must fail.

LINK_DIR           := $(CHECKS_DIR)/link_fault
LINK_SOURCE        ?= $(CHECK_SOURCE)
LINK_RTL_DIR       ?= $(LINK_SOURCE)/rtl
LINK_BENCH         := model/trk_model_pkg.sv tb/trk_bench_pkg.sv tb/trk_bench_if.sv tb/ring_host.sv \
                      tb/stream_monitor.sv tb/trk_bench_tests.sv tb/cicely_trk_link_tb.sv

link-fault: sim-models $(if $(filter $(CHECK_SOURCE),$(LINK_SOURCE)),$(CHECK_SOURCE)/patched)
	rm -rf $(LINK_DIR) && mkdir -p $(LINK_DIR)
	{ cat $(MODELS_DIR)/models.f; echo $(LINK_SOURCE)/tb/models/fakeram_256x64.sv; \
	  for file in $(FOUR_STATE_RTL:rtl/%=%); do echo $(abspath $(LINK_RTL_DIR))/$$file; done; \
	  for file in $(LINK_BENCH); do echo $(LINK_SOURCE)/$$file; done; } > $(LINK_DIR)/files.f
	@status=0; \
	( cd $(LINK_DIR) && $(SIMULATOR) sim -f files.f --top cicely_trk_link_tb --threads $(NUM_CORES) --seed 1 \
	    +test=link_fault > sim.log 2>&1 ) || status=1; \
	if [ $$status -eq 0 ] && tail -1 $(LINK_DIR)/sim.log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(LINK_DIR)/sim.log; then \
	  echo "PASS  link fault"; \
	else \
	  echo "FAIL  link fault: $$(grep -m 1 -E 'BENCH FAIL|[Ee]rror' $(LINK_DIR)/sim.log || tail -1 $(LINK_DIR)/sim.log)"; \
	  false; \
	fi

# ======================================================================
# Timeout edge run
# ======================================================================
# The main bench's run with deliveries on the timeout edge, on the newest
# release's RTL, where it is also one of the sign-off bench's runs.
# TIMEOUT_EDGE_SOURCE=$(ECO_SOURCE) runs it on release 1.1, where it fails.

TIMEOUT_EDGE_DIR   := $(CHECKS_DIR)/timeout_edge
TIMEOUT_EDGE_BENCH := $(filter-out tb/cicely_trk_link_tb.sv,$(LINK_BENCH)) tb/cicely_trk_tb.sv
TIMEOUT_EDGE_SOURCE ?= $(CHECK_SOURCE)

.PHONY: timeout-edge

timeout-edge: sim-models $(TIMEOUT_EDGE_SOURCE)/patched
	rm -rf $(TIMEOUT_EDGE_DIR) && mkdir -p $(TIMEOUT_EDGE_DIR)
	{ cat $(MODELS_DIR)/models.f; echo $(TIMEOUT_EDGE_SOURCE)/tb/models/fakeram_256x64.sv; \
	  for file in $(FOUR_STATE_RTL:rtl/%=%); do echo $(TIMEOUT_EDGE_SOURCE)/rtl/$$file; done; \
	  for file in $(TIMEOUT_EDGE_BENCH); do echo $(TIMEOUT_EDGE_SOURCE)/$$file; done; } > $(TIMEOUT_EDGE_DIR)/files.f
	@status=0; \
	( cd $(TIMEOUT_EDGE_DIR) && $(SIMULATOR) sim -f files.f --top cicely_trk_tb --threads $(NUM_CORES) --seed 1 \
	    +test=timeout_edge > sim.log 2>&1 ) || status=1; \
	grep -E '^timeout_edge: ' $(TIMEOUT_EDGE_DIR)/sim.log || true; \
	if [ $$status -eq 0 ] && tail -1 $(TIMEOUT_EDGE_DIR)/sim.log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(TIMEOUT_EDGE_DIR)/sim.log; then \
	  echo "PASS  timeout edge"; \
	else \
	  echo "FAIL  timeout edge: $$(grep -m 1 -E 'BENCH FAIL|[Ee]rror' $(TIMEOUT_EDGE_DIR)/sim.log || tail -1 $(TIMEOUT_EDGE_DIR)/sim.log)"; \
	  false; \
	fi

# ======================================================================
# Collector unit bench
# ======================================================================
# The dump collector of release 1.1 and later alone, at the timeout edge and at the
# counters' limits, which the top's bench can't reach in its time: 65,537
# timeouts take 61 million clk_qtr cycles. COLLECTOR_PATCH plants a fault
# in a copy of the collector's RTL.

COLLECTOR_DIR      := $(CHECKS_DIR)/collector_unit
COLLECTOR_SOURCE   ?= $(CHECK_SOURCE)
COLLECTOR_RTL      := rtl/common/trk_pkg.sv rtl/common/sync_2ff.sv rtl/common/clock_gate.sv \
                      rtl/top/dump_collector.sv

.PHONY: collector-unit

# Release 1.2's collector has the word gates' scan_en, which the unit
# testbench of release 1.1.1 leaves open, so the check's copy of the
# testbench ties it low.
collector-unit: sim-models $(if $(filter $(CHECK_SOURCE),$(COLLECTOR_SOURCE)),$(CHECK_SOURCE)/patched)
	rm -rf $(COLLECTOR_DIR) && mkdir -p $(COLLECTOR_DIR)/source
	cp -r $(COLLECTOR_SOURCE)/rtl $(COLLECTOR_DIR)/source/
	$(if $(COLLECTOR_PATCH),patch -s -d $(COLLECTOR_DIR)/source -p1 < $(COLLECTOR_PATCH))
	if grep -q '^ *input  *logic  *scan_en,' $(COLLECTOR_DIR)/source/rtl/top/dump_collector.sv; then \
	  perl -pe 's/^(  dump_collector dut \()$$/$$1\n    .scan_en             (1\x27b0),/' \
	    $(COLLECTOR_SOURCE)/tb/dump_collector_tb.sv > $(COLLECTOR_DIR)/dump_collector_tb.sv; \
	else \
	  cp $(COLLECTOR_SOURCE)/tb/dump_collector_tb.sv $(COLLECTOR_DIR)/dump_collector_tb.sv; \
	fi
	{ cat $(MODELS_DIR)/models.f; printf '%s\n' $(addprefix $(COLLECTOR_DIR)/source/,$(COLLECTOR_RTL)) \
	  $(COLLECTOR_DIR)/dump_collector_tb.sv; } > $(COLLECTOR_DIR)/files.f
	@status=0; \
	( cd $(COLLECTOR_DIR) && $(SIMULATOR) sim -f files.f --top dump_collector_tb --seed 1 > sim.log 2>&1 ) || status=1; \
	grep -E ': TIMEOUT_COUNT [0-9]|timeouts in all|packets checked' $(COLLECTOR_DIR)/sim.log || true; \
	if [ $$status -eq 0 ] && tail -1 $(COLLECTOR_DIR)/sim.log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(COLLECTOR_DIR)/sim.log; then \
	  echo "PASS  collector unit"; \
	else \
	  echo "FAIL  collector unit: $$(grep -m 1 -E 'BENCH FAIL|[Ee]rror' $(COLLECTOR_DIR)/sim.log || tail -1 $(COLLECTOR_DIR)/sim.log)"; \
	  false; \
	fi

# ======================================================================
# Clock gate cases
# ======================================================================
# Release 1.2's directed cases of its clock gates, on the RTL and on the
# final netlists of both levels, the top with all eight lanes. Where
# GATING_PATCH names a patch of tests/cases, the RTL run reads a copy of
# the RTL with it applied and must fail.

GATING_DIR         := $(CHECKS_DIR)/gating
GATING_SOURCE      ?= $(CHECK_SOURCE)
GATING_PATCH       ?=
GATING_CASES       := stop_one bias_frames all_lanes table_read first_report epoch_phases restart_doppler

# With scan_en high the netlists' scan multiplexers take scan_in, so the
# case of the gates' test enables runs on the RTL alone.
GATING_RTL_CASES   := test_enable
GATING_BENCH       := model/trk_model_pkg.sv tb/trk_bench_pkg.sv tb/trk_bench_if.sv tb/ring_host.sv \
                      tb/stream_monitor.sv tb/trk_bench_tests.sv
GATING_TESTS       := tests/gating/gating_tests.sv tests/gating/cicely_trk_gating_tb.sv
GATING_NETLIST     ?= 1

# $(call directed_run,folder,name,design files,cases,testbench top,test
# files) runs every case, also after one has failed
define directed_run
	mkdir -p $(1)/$(2); \
	{ cat $(MODELS_DIR)/models.f; echo $(GATING_SOURCE)/tb/models/fakeram_256x64.sv; \
	  for file in $(3); do echo $$file; done; \
	  for file in $(GATING_BENCH); do echo $(GATING_SOURCE)/$$file; done; \
	  for file in $(6); do echo $(CURDIR)/$$file; done; } > $(1)/$(2)/files.f; \
	failed=0; \
	for name in $(4); do \
	  ( cd $(1)/$(2) && $(SIMULATOR) sim -f files.f --top $(5) -nospecify \
	      --threads $(NUM_CORES) --seed 1 +case=$$name > $$name.log 2>&1 ) || true; \
	  log=$(1)/$(2)/$$name.log; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  $(2) $$name"; \
	  else \
	    echo "FAIL  $(2) $$name: $$(grep -m 1 -E 'BENCH FAIL|[Ee]rror' $$log || tail -1 $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

# $(call gating_run,name,design files,cases)
gating_run = $(call directed_run,$(GATING_DIR),$(1),$(2),$(3),cicely_trk_gating_tb,$(GATING_TESTS))

.PHONY: gating-cases

gating-cases: $(if $(filter 1,$(GATING_NETLIST)),views) sim-models $(GATING_SOURCE)/patched
	rm -rf $(GATING_DIR) && mkdir -p $(GATING_DIR)/source
	cp -r $(GATING_SOURCE)/rtl $(GATING_DIR)/source/
	$(if $(GATING_PATCH),patch -s -d $(GATING_DIR)/source -p1 < $(GATING_PATCH))
	@status=0; \
	( $(call gating_run,rtl,$(addprefix $(GATING_DIR)/source/,$(FOUR_STATE_RTL)),$(GATING_CASES) $(GATING_RTL_CASES)) ) || status=1; \
	$(if $(filter 1,$(GATING_NETLIST)),( $(call gating_run,netlist,$(GATING_DIR)/source/rtl/common/trk_pkg.sv \
	    $(VIEWS_DIR)/trk_lane/netlist.v $(VIEWS_DIR)/cicely_trk/netlist.v,$(GATING_CASES)) ) || status=1;) \
	exit $$status

# ======================================================================
# Short ring reset case
# ======================================================================
# Release 1.2's directed case of a ring reset of one to three clk_ring
# cycles while an answer passes lane 3 and the top's return path, on
# the RTL and on the final netlists. Where RING_RESET_PATCH names a
# patch of tests/cases, the RTL run reads a copy of the RTL with it
# applied and must fail.

RING_RESET_DIR     := $(CHECKS_DIR)/ring_reset
RING_RESET_PATCH   ?=
RING_RESET_TESTS   := tests/ring_reset/ring_reset_tests.sv tests/ring_reset/cicely_trk_ring_reset_tb.sv
RING_RESET_NETLIST ?= 1

# $(call ring_reset_run,name,design files)
ring_reset_run = $(call directed_run,$(RING_RESET_DIR),$(1),$(2),ring_reset_pulse,cicely_trk_ring_reset_tb,$(RING_RESET_TESTS))

.PHONY: ring-reset-case

ring-reset-case: $(if $(filter 1,$(RING_RESET_NETLIST)),views) sim-models $(GATING_SOURCE)/patched
	rm -rf $(RING_RESET_DIR) && mkdir -p $(RING_RESET_DIR)/source
	cp -r $(GATING_SOURCE)/rtl $(RING_RESET_DIR)/source/
	$(if $(RING_RESET_PATCH),patch -s -d $(RING_RESET_DIR)/source -p1 < $(RING_RESET_PATCH))
	@status=0; \
	( $(call ring_reset_run,rtl,$(addprefix $(RING_RESET_DIR)/source/,$(FOUR_STATE_RTL))) ) || status=1; \
	$(if $(filter 1,$(RING_RESET_NETLIST)),( $(call ring_reset_run,netlist,$(RING_RESET_DIR)/source/rtl/common/trk_pkg.sv \
	    $(VIEWS_DIR)/trk_lane/netlist.v $(VIEWS_DIR)/cicely_trk/netlist.v) ) || status=1;) \
	exit $$status
