# ======================================================================
# tools.mk
# Team tool commands for synthesis, layout and equivalence
# ======================================================================

# ----------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------

SYNTHESIS          := gatesyn
PLACE_ROUTE        := laypnr
EQUIVALENCE        := eqcheck

# The ECO planner's SAT solver: a DIMACS file and a proof path in, exit
# code 10 (satisfiable) or 20 (unsatisfiable) out.
SAT_SOLVER         := $(EQUIVALENCE) sat

export OPENROAD_EXE := $(shell command -v $(PLACE_ROUTE))

TOOLS_DIR          := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# SLVT share falls as its leakage is priced up; 0.04 is the default.
SYNTH_LEAK_PRICE   ?= 0.20

# $(call run_synthesis,top,sources,sdc,out_dir,blackboxes,macro_libs,macro_lefs)
define run_synthesis
	mkdir -p $(4)/reports $(4)/logs
	rm -rf $(4)/stages
	SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(abspath $(3))' \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_OUT_DIR='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_MACRO_LEFS='$(7)' \
	SYNTH_THREADS=$(NUM_CORES) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTHESIS) $(TOOLS_DIR)/synth.tcl > $(4)/logs/synth.log 2>&1
endef

# ----------------------------------------------------------------------
# Layout tool sessions outside the stock flow
# ----------------------------------------------------------------------

# $(call run_layout,script,log) with settings in the environment
define run_layout
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(1) > $(2) 2>&1
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The reference drops the scan outputs, and the netlist copy has them
# removed before it is written, so that shift logic is held off with
# scan_en. Synthesis keeps registers under their RTL names, so the job
# searches only for those it removed (search: moved). Without that the
# lane's job had no answer after 12 minutes, with it one in half a minute.
EQUIVALENCE_LIBS_YAML = [$(shell printf '"%s", ' $(EQUIVALENCE_LIBS) | sed 's/, $$//')]

# $(call run_equivalence,top,sources,netlist,work_dir)
define run_equivalence
	rm -rf $(4) && mkdir -p $(4)/inputs
	$(SYNTHESIS) ref --top $(1) $(EQUIVALENCE_LIBS:%=--lib %) \
	  --remove-port scan_out --findings $(4)/inputs/findings.txt \
	  -o $(4)/inputs/reference.v $(2) > $(4)/reference.log 2>&1
	cp $(3) $(4)/inputs/netlist.v
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(EQUIVALENCE_LIBS_YAML)|' \
	  -e 's|@STAGES@|$(realpath $(dir $(3)))/stages|' \
	  $(TOOLS_DIR)/equivalence.yaml.in > $(4)/job.yaml
	cd $(4) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1
endef

# ----------------------------------------------------------------------
# CI log checks
# ----------------------------------------------------------------------

# Fails on an unconstrained endpoint, a constraint that names nothing,
# an illegal macro or an unconnected supply. A missing report fails too.
# $(call check_layout_logs,flow_logs,reports,synthesis_log)
define check_layout_logs
	for report in check_setup.rpt macros.rpt supplies.rpt; do \
	  test -s $(2)/$$report || { echo "missing report $(2)/$$report"; exit 1; }; \
	done
	! grep -i -H "unconstrained" $(2)/check_setup.rpt
	! grep -H -E "SDC-002 .*(nothing is named|matches nothing|no source was found)" $(3)
	! grep -H -E "\[WARNING (STA|ORD)-[0-9]+\].*(not found|matches nothing|does nothing)" $(1)/*.log
	! grep -H "^illegal macro" $(2)/macros.rpt
	! grep -H "^unconnected supply" $(2)/supplies.rpt
	echo "layout checks passed"
endef
