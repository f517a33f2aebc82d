# ======================================================================
# lp_equivalence.mk
# Release 1.2 lane units proven against release 1.1.1
# ======================================================================

# Each job proves one unit of LP_SOURCE, synthesized alone, against the
# same unit of LP_BASE_SOURCE as the reference, and passes only on the
# checker's exit code 0.

LP_EQUIVALENCE_DIR     ?= $(CURDIR)/build/lp/equivalence
LP_EQUIVALENCE_THREADS ?= 2
LP_BAD_INPUT           ?= tests/cases/lp_enable_missing_return.patch
LP_BAD_UNIT            ?= loop_engine

LP_LANE_UNITS          := correlator channel_control code_nco loop_engine status_snapshot \
                          lane_ring_node trk_lane

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------
# carrier_nco, carrier_mixer, chip_history and pcode_gen run on stage
# and code clocks that other units gate, so they are proven inside
# trk_lane. A unit's gated clock outputs and its new scan_en are no ports
# of the reference: the netlist copy drops the first and holds the
# second at 0.

LP_CLOCKS_correlator       := clk_core
LP_CLOCKS_channel_control  := clk_core
LP_CLOCKS_code_nco         := clk_core
LP_CLOCKS_loop_engine      := clk_half
LP_CLOCKS_status_snapshot  := clk_core clk_ring
LP_CLOCKS_lane_ring_node   := clk_core clk_ring
LP_CLOCKS_trk_lane         := clk_core clk_ring

LP_DROP_correlator         := operand_clock
LP_DROP_channel_control    := step_clock prepare_clock
LP_DROP_code_nco           := code_clock
LP_DROP_trk_lane           := scan_out

LP_LOW_channel_control     := scan_en
LP_LOW_code_nco            := scan_en
LP_LOW_status_snapshot     := scan_en

LP_PARAMETERS_status_snapshot := GATED=1

# The start words' gates of the channel control stay open in the proof:
# their hold rests on the offset table and an adder together, for which
# no relation is found. An assertion checks the hold in every bench run.
LP_OPEN_channel_control    := u_start_gate
LP_OPEN_trk_lane           := u_start_gate

# Units with a job of their own and the same ports in both releases are
# boxes in the lane's job.
LP_BOXES_trk_lane          := loop_engine lane_ring_node dump_readout

# The lane's core reset passes its port register before it reaches a
# register, and the read-out's x for tap codes 6 and 7 is taken as
# don't-care, as in the lane's own equivalence job.
LP_RESET_CYCLES_trk_lane   := 3
LP_GOLDEN_X_trk_lane       := dont_care

# The loop engine's search alone took 20 minutes, and its certificate
# was still being checked at 30.
LP_BUDGET_loop_engine      := 3600

# ----------------------------------------------------------------------
# Sources and settings
# ----------------------------------------------------------------------

# $(call lp_files,tree,unit)
lp_files = $(1)/rtl/common/trk_pkg.sv \
           $(filter-out $(1)/rtl/common/trk_pkg.sv,$(sort $(wildcard $(1)/rtl/common/*.sv))) \
           $(if $(filter trk_lane,$(2)),$(sort $(wildcard $(1)/rtl/lane/*.sv)),$(wildcard $(1)/rtl/lane/$(2).sv))

lp_setting = $(if $(LP_$(1)_$(2)),$(LP_$(1)_$(2)),$(3))
lp_yaml_list = [$(shell printf "'%s', " $(1) | sed 's/, $$//')]

LP_DONT_USE            := $(FLOW_DONT_USE) SDF* ICG*

# The netlist copy and the copies of its stages: dropped outputs become
# wires, and held inputs wires tied to 0, so that both designs have the
# same ports. Gates that the proof holds open get an enable of 1.
LP_PORT_EDIT = my %low = map { $$_ => 1 } split " ", $$ENV{LP_LOW}; \
               my %drop = map { $$_ => 1 } split " ", $$ENV{LP_DROP}; \
               s{^(module \w+\()([^;]*?)\);}{$$1 . join(", ", grep { !$$low{$$_} && !$$drop{$$_} } split /\s*,\s*/, $$2) . ");"}me; \
               for my $$port (keys %low) { s{^  input $$port;\n(?:  wire $$port;\n)?}{  wire $$port;\n  assign $$port = 1\x27b0;\n}m } \
               for my $$port (keys %drop) { s{^  output ((?:\[\d+:\d+\] )?)$$port;\n(?:  wire \1$$port;\n)?}{  wire $$1$$port;\n}m } \
               for my $$gate (split " ", $$ENV{LP_OPEN}) { s{(\\\S*\b$$gate\.u_icg\s+\((?:(?!;).)*?\.ENA\()[^()]*\)}{$${1}1\x27b1)}gs }

# $(call lp_port_copy,unit,from,to)
lp_port_copy = LP_LOW='$(LP_LOW_$(1))' LP_DROP='$(LP_DROP_$(1))' LP_OPEN='$(LP_OPEN_$(1))' perl -0777 -pe '$(LP_PORT_EDIT)' $(2) > $(3)

# ----------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------

.PHONY: lp-equivalence-lane lp-equivalence-lane-bad $(addprefix lp-equivalence-lane-,$(LP_LANE_UNITS))

# Every job runs, also after one has failed.
lp-equivalence-lane:
	@status=0; \
	for unit in $(LP_LANE_UNITS); do \
	  $(MAKE) --no-print-directory lp-equivalence-lane-$$unit || status=1; \
	done; \
	exit $$status

# $(call lp_prove,unit,source,work_dir)
define lp_prove
	@test -d $(LP_BASE_SOURCE)/rtl || { echo "lp equivalence: no release 1.1.1 tree at '$(LP_BASE_SOURCE)'"; exit 1; }
	@test -d $(2)/rtl || { echo "lp equivalence: no release 1.2 tree at '$(2)'"; exit 1; }
	rm -rf $(3) && mkdir -p $(3)/inputs $(3)/synthesis
	$(SYNTHESIS) ref --top $(1) $(EQUIVALENCE_LIBS:%=--lib %) $(LP_BOXES_$(1):%=--blackbox %) \
	  $(foreach port,$(filter scan_out,$(LP_DROP_$(1))),--remove-port $(port)) \
	  --findings $(3)/inputs/findings.txt -o $(3)/inputs/reference.v \
	  $(call lp_files,$(LP_BASE_SOURCE),$(1)) > $(3)/reference.log 2>&1
	$(SYNTHESIS) --top $(1) $(EQUIVALENCE_LIBS:%=--lib %) $(LP_BOXES_$(1):%=--blackbox %) $(LP_DONT_USE:%=--dont-use '%') \
	  --same-polarity --registers keep --provable --period 941 --threads $(LP_EQUIVALENCE_THREADS) \
	  $(LP_PARAMETERS_$(1):%=-G %) --stages $(3)/synthesis/stages --stat $(3)/synthesis/cells.rpt \
	  -o $(3)/synthesis/netlist.v $(call lp_files,$(2),$(1)) > $(3)/synthesis.log 2>&1
	$(call lp_port_copy,$(1),$(3)/synthesis/netlist.v,$(3)/inputs/netlist.v)
	mkdir -p $(3)/inputs/stages && cp $(3)/synthesis/stages/* $(3)/inputs/stages/
	for stage in $(3)/synthesis/stages/*.v; do \
	  $(call lp_port_copy,$(1),$$stage,$(3)/inputs/stages/$$(basename $$stage)); \
	done
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(EQUIVALENCE_LIBS_YAML)|' \
	  -e "s|@CLOCKS@|$(call lp_yaml_list,$(LP_CLOCKS_$(1)))|" \
	  -e 's|@RESET@|{core_reset: 1}|' -e 's|@RESET_CYCLES@|$(call lp_setting,RESET_CYCLES,$(1),1)|' \
	  -e 's|@GOLDEN_X@|$(call lp_setting,GOLDEN_X,$(1),free)|' -e 's|@BUDGET@|$(call lp_setting,BUDGET,$(1),1800)|' \
	  -e "s|@STAGES@|$$(realpath $(3))/inputs/stages|" -e 's|@THREADS@|$(LP_EQUIVALENCE_THREADS)|' \
	  $(TOOLS_DIR)/lp_equivalence.yaml.in > $(3)/job.yaml
	@cd $$(realpath $(3)) && start=$$(date +%s) && status=0 && \
	  { $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || status=$$?; } && \
	  echo "$(1): $$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' equivalence.log | tail -1 || echo 'no verdict'), $$(( $$(date +%s) - start )) s" && \
	  exit $$status
endef

$(addprefix lp-equivalence-lane-,$(LP_LANE_UNITS)): lp-equivalence-lane-%:
	$(call lp_prove,$*,$(LP_SOURCE),$(LP_EQUIVALENCE_DIR)/$*)

# A copy of the release 1.2 tree with one enable that misses its return
# to idle must fail its unit's proof with a difference (exit 1).
LP_BAD_SOURCE          := $(LP_EQUIVALENCE_DIR)/bad_input/source

lp-equivalence-lane-bad:
	rm -rf $(LP_BAD_SOURCE) && mkdir -p $(LP_BAD_SOURCE)
	cp -r $(LP_SOURCE)/rtl $(LP_BAD_SOURCE)/
	patch -s -d $(LP_BAD_SOURCE) -p1 < $(LP_BAD_INPUT)
	@status=0; \
	$(MAKE) --no-print-directory lp-equivalence-lane-bad-run || status=$$?; \
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(LP_EQUIVALENCE_DIR)/bad_input/$(LP_BAD_UNIT)/equivalence.log \
	  && echo "bad input: $(LP_BAD_UNIT) fails as it must" \
	  || { echo "bad input: $(LP_BAD_UNIT) did not fail with a difference"; exit 1; }

.PHONY: lp-equivalence-lane-bad-run
lp-equivalence-lane-bad-run:
	$(call lp_prove,$(LP_BAD_UNIT),$(LP_BAD_SOURCE),$(LP_EQUIVALENCE_DIR)/bad_input/$(LP_BAD_UNIT))
