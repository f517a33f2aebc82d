# ======================================================================
# lp_equivalence.mk
# Release 1.2 lane units proven against release 1.1.1
# ======================================================================

# Each job proves one unit of LP_SOURCE, synthesized alone, equal to the
# same unit of LP_BASE_SOURCE in two steps: release 1.1.1's unit,
# synthesized alike, against its own RTL, and the new netlist against
# that netlist. A job passes only when both end with the checker's exit
# code 0. Against the RTL directly, the loop engine had no answer in an
# hour, its certificate's arithmetic still in the checker, and the
# correlator none in 15 minutes. Against the old netlist, whose
# arithmetic is built alike, each takes a minute or two.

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
# trk_lane, where the units with a job of their own and the same ports
# in both releases are boxes.

LP_CLOCKS_correlator       := clk_core
LP_CLOCKS_channel_control  := clk_core
LP_CLOCKS_code_nco         := clk_core
LP_CLOCKS_loop_engine      := clk_half
LP_CLOCKS_status_snapshot  := clk_core clk_ring
LP_CLOCKS_lane_ring_node   := clk_core clk_ring
LP_CLOCKS_trk_lane         := clk_core clk_ring

LP_BOXES_trk_lane          := correlator loop_engine lane_ring_node dump_readout

# A unit's gated clock outputs and its new scan_en are no ports of the
# reference: the netlist copy drops the first and ties the second to 0.
LP_DROP_channel_control    := step_clock prepare_clock operand_clock
LP_DROP_code_nco           := code_clock

LP_LOW_channel_control     := scan_en
LP_LOW_code_nco            := scan_en
LP_LOW_status_snapshot     := scan_en

LP_PARAMETERS_status_snapshot := GATED=1

# The start words' gates of the channel control stay open in the proof:
# their hold rests on the offset table and an adder together, for which
# no relation is found. An assertion checks the hold in every bench run.
LP_OPEN_channel_control    := u_start_gate
LP_OPEN_trk_lane           := u_start_gate

# The lane's core reset passes its port register before it reaches a
# register.
LP_RESET_CYCLES_trk_lane   := 3

# ----------------------------------------------------------------------
# Sources and settings
# ----------------------------------------------------------------------

# $(call lp_files,tree,unit)
lp_files = $(1)/rtl/common/trk_pkg.sv \
           $(filter-out $(1)/rtl/common/trk_pkg.sv,$(sort $(wildcard $(1)/rtl/common/*.sv))) \
           $(if $(filter trk_lane,$(2)),$(sort $(wildcard $(1)/rtl/lane/*.sv)),$(wildcard $(1)/rtl/lane/$(2).sv))

# $(call lp_setting,name,unit,default)
lp_setting   = $(if $(LP_$(1)_$(2)),$(LP_$(1)_$(2)),$(3))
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
lp_port_copy = LP_LOW='$(LP_LOW_$(1))' LP_DROP='$(LP_DROP_$(1))' LP_OPEN='$(LP_OPEN_$(1))' \
               perl -0777 -pe '$(LP_PORT_EDIT)' $(2) > $(3)

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

# $(call lp_reference,unit,dir)
define lp_reference
	$(SYNTHESIS) ref --top $(1) $(EQUIVALENCE_LIBS:%=--lib %) $(LP_BOXES_$(1):%=--blackbox %) \
	  --findings $(2)/inputs/findings.txt -o $(2)/inputs/reference.v \
	  $(call lp_files,$(LP_BASE_SOURCE),$(1)) > $(2)/reference.log 2>&1
endef

# $(call lp_synthesis,unit,tree,dir,parameters)
define lp_synthesis
	mkdir -p $(3)
	$(SYNTHESIS) --top $(1) $(EQUIVALENCE_LIBS:%=--lib %) $(LP_BOXES_$(1):%=--blackbox %) \
	  $(LP_DONT_USE:%=--dont-use '%') --same-polarity --registers keep --provable --period 941 \
	  --threads $(LP_EQUIVALENCE_THREADS) $(4:%=-G %) --stages $(3)/stages --stat $(3)/cells.rpt \
	  -o $(3)/netlist.v $(call lp_files,$(2),$(1)) > $(3)/synthesis.log 2>&1
endef

# $(call lp_check,unit,dir,golden,search,coarse,label) proves the netlist
# of dir/inputs against the golden there, with the stages there as hints
define lp_check
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(EQUIVALENCE_LIBS_YAML)|' \
	  -e 's|@GOLDEN@|$(3)|' \
	  -e "s|@CLOCKS@|$(call lp_yaml_list,$(LP_CLOCKS_$(1)))|" \
	  -e 's|@CONSTANTS@|$(if $(filter scan_en,$(LP_LOW_$(1))),{},{scan_en: 0})|' \
	  -e 's|@RESET_CYCLES@|$(call lp_setting,RESET_CYCLES,$(1),1)|' -e 's|@SEARCH@|$(4)|' \
	  -e 's|@COARSE@|$(5)|' \
	  -e "s|@STAGES@|$$(realpath $(2))/inputs/stages|" -e 's|@THREADS@|$(LP_EQUIVALENCE_THREADS)|' \
	  $(TOOLS_DIR)/lp_equivalence.yaml.in > $(2)/job.yaml
	@cd $$(realpath $(2)) && start=$$(date +%s) && status=0 && \
	  { $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || status=$$?; } && \
	  echo "$(6): $$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' equivalence.log | tail -1 || echo 'no verdict'), $$(( $$(date +%s) - start )) s" && \
	  exit $$status
endef

# $(call lp_candidate,unit,source,dir) synthesizes the new unit and
# writes the netlist copy and its stages
define lp_candidate
	$(call lp_synthesis,$(1),$(2),$(3)/synthesis,$(LP_PARAMETERS_$(1)))
	mkdir -p $(3)/inputs/stages
	$(call lp_port_copy,$(1),$(3)/synthesis/netlist.v,$(3)/inputs/netlist.v)
	cp $(3)/synthesis/stages/* $(3)/inputs/stages/
	for stage in $(3)/synthesis/stages/*.v; do \
	  $(call lp_port_copy,$(1),$$stage,$(3)/inputs/stages/$$(basename $$stage)); \
	done
endef

# $(call lp_prove,unit,source,dir): release 1.1.1's netlist against its
# RTL in dir/base, then the new netlist against that netlist in dir
define lp_prove
	@test -d $(LP_BASE_SOURCE)/rtl || { echo "lp equivalence: no release 1.1.1 tree at '$(LP_BASE_SOURCE)'"; exit 1; }
	@test -d $(2)/rtl || { echo "lp equivalence: no release 1.2 tree at '$(2)'"; exit 1; }
	rm -rf $(3) && mkdir -p $(3)/inputs $(3)/base/inputs/stages
	$(call lp_reference,$(1),$(3)/base)
	$(call lp_synthesis,$(1),$(LP_BASE_SOURCE),$(3)/base/synthesis,)
	cp $(3)/base/synthesis/netlist.v $(3)/base/inputs/netlist.v
	cp $(3)/base/synthesis/stages/* $(3)/base/inputs/stages/
	$(call lp_check,$(1),$(3)/base,reference.v,moved,true,$(1) (release 1.1.1 netlist))
	$(call lp_candidate,$(1),$(2),$(3))
	cp $(3)/base/synthesis/netlist.v $(3)/inputs/base_netlist.v
	cp $(3)/base/inputs/reference.v.boxes $(3)/inputs/
	$(call lp_check,$(1),$(3),base_netlist.v,all,false,$(1))
endef

# ----------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------

.PHONY: lp-equivalence-lane lp-equivalence-lane-bad lp-equivalence-lane-bad-run \
        $(addprefix lp-equivalence-lane-,$(LP_LANE_UNITS))

# Every job runs, also after one has failed.
lp-equivalence-lane:
	@status=0; \
	for unit in $(LP_LANE_UNITS); do \
	  $(MAKE) --no-print-directory lp-equivalence-lane-$$unit || status=1; \
	done; \
	exit $$status

$(addprefix lp-equivalence-lane-,$(LP_LANE_UNITS)): lp-equivalence-lane-%:
	$(call lp_prove,$*,$(LP_SOURCE),$(LP_EQUIVALENCE_DIR)/$*)

# A copy of the release 1.2 tree with one enable that misses its return
# to idle must fail its unit's proof with a difference (exit 1).
LP_BAD_DIR             := $(LP_EQUIVALENCE_DIR)/bad_input

lp-equivalence-lane-bad:
	rm -rf $(LP_BAD_DIR) && mkdir -p $(LP_BAD_DIR)/source
	cp -r $(LP_SOURCE)/rtl $(LP_BAD_DIR)/source/
	patch -s -d $(LP_BAD_DIR)/source -p1 < $(LP_BAD_INPUT)
	-@$(MAKE) --no-print-directory lp-equivalence-lane-bad-run
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(LP_BAD_DIR)/$(LP_BAD_UNIT)/equivalence.log \
	  && echo "bad input: $(LP_BAD_UNIT) fails as it must" \
	  || { echo "bad input: $(LP_BAD_UNIT) did not fail with a difference"; exit 1; }

lp-equivalence-lane-bad-run:
	$(call lp_prove,$(LP_BAD_UNIT),$(LP_BAD_DIR)/source,$(LP_BAD_DIR)/$(LP_BAD_UNIT))
