# ======================================================================
# lp_equivalence_top.mk
# Release 1.2 top units proven against release 1.1.1
# ======================================================================

# The top's units prove against release 1.1.1's RTL directly, in
# seconds, so unlike the lane's jobs these need no netlist of release
# 1.1.1 in between. Their reference is release 1.1.1's tree with the
# ring return path's repair applied (LP_TOP_BASE_SOURCE).

LP_TOP_EQUIVALENCE_DIR  = $(LP_EQUIVALENCE_DIR)/top
LP_TOP_BAD_INPUT       ?= tests/cases/lp_top_enable_missing_term.patch
LP_TOP_BAD_UNIT        ?= bias_sender

LP_TOP_UNITS           := top_ring_node dump_collector bias_engine bias_sender dump_buffer \
                          sample_fanout cicely_trk

# Gates as written, against their own RTL
LP_TOP_OWN_UNITS       := sample_fanout dump_buffer

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

LP_TOP_CLOCKS_top_ring_node   := clk_core clk_ring
LP_TOP_CLOCKS_dump_collector  := clk_core clk_qtr
LP_TOP_CLOCKS_bias_engine     := clk_core clk_half
LP_TOP_CLOCKS_bias_sender     := clk_core clk_half
LP_TOP_CLOCKS_dump_buffer     := clk_qtr
LP_TOP_CLOCKS_sample_fanout   := clk_core
LP_TOP_CLOCKS_cicely_trk      := clk_core clk_ring

LP_TOP_PERIOD_clk_core        := 941.17
LP_TOP_PERIOD_clk_half        := 1882.34
LP_TOP_PERIOD_clk_qtr         := 3764.68
LP_TOP_PERIOD_clk_ring        := 10000.00

LP_TOP_EXTRA_bias_engine      := bias_sender
LP_TOP_BOXES_cicely_trk       := trk_lane
LP_TOP_MACROS_bias_engine     := $(SRAM_LIB)
LP_TOP_MACROS_dump_buffer     := $(SRAM_LIB)
LP_TOP_MACROS_cicely_trk      := $(SRAM_LIB)

# The SRAM gates and the sample data gates are no proof's subject, since
# they change the macros' clock pins and the held data by design. The
# netlist copy replaces each with a buffer from its clock pin, so that
# the rest of the unit is still proven.
LP_TOP_OPEN_bias_engine       := u_table_gate u_accumulator_gate
LP_TOP_OPEN_dump_buffer       := u_buffer_a_gate u_buffer_b_gate
LP_TOP_OPEN_sample_fanout     := u_west_gate u_central_gate u_column_gate
LP_TOP_OPEN_cicely_trk        := u_dump_buffer.u_buffer_a_gate u_dump_buffer.u_buffer_b_gate \
                                 u_bias_engine.u_table_gate u_bias_engine.u_accumulator_gate \
                                 u_sample_fanout.u_west_gate u_sample_fanout.u_central_gate \
                                 u_sample_fanout.u_column_gate

# CG-T4 and the read stage of CG-T7 match release 1.1.1 only in states
# reached from a core reset. The whole top starts from 24 rounds of both
# reset pins, which reach its units only through the synchronizers and
# the reset pipeline of reset_control.
LP_TOP_START_bias_engine      := core_reset
LP_TOP_START_bias_sender      := core_reset
LP_TOP_START_cicely_trk       := pins

LP_TOP_BUDGET_cicely_trk      := 900

# Job lines of each start
LP_TOP_STARTING_any           :=
LP_TOP_STARTING_core_reset    := reset: {core_reset: 1}\nreset_cycles: 1\nsettle_on: two_clocks
LP_TOP_STARTING_pins          := reset: {rst_core_n: 0, rst_ring_n: 0}\nreset_cycles: 24\nsettle_on: each_clock

# ----------------------------------------------------------------------
# Sources and settings
# ----------------------------------------------------------------------

# $(call lp_top_files,tree,unit)
lp_top_files = $(addprefix $(1)/,$(COMMON_RTL)) \
               $(if $(filter cicely_trk,$(2)), \
                 $(sort $(wildcard $(1)/rtl/top/*.sv)) $(1)/rtl/lane/trk_lane.sv, \
                 $(foreach module,$(2) $(LP_TOP_EXTRA_$(2)),$(1)/rtl/top/$(module).sv))

lp_top_libs   = $(EQUIVALENCE_LIBS) $(LP_TOP_MACROS_$(1))

# The units' own constraint file names their clocks alone. The whole top
# takes the flow's functional constraints.
lp_top_sdc    = $(if $(filter cicely_trk,$(1)),$(abspath $(TOP_SDC)),$(2)/unit.sdc)
lp_top_clocks = $(foreach clock,$(LP_TOP_CLOCKS_$(1)),create_clock -name $(clock) \
                  -period $(LP_TOP_PERIOD_$(clock)) [get_ports $(clock)]\n)

# Release 1.1.1's units have no scan_en. Their reference gets it as an
# input that nothing reads, so that both designs have the same ports.
LP_TOP_SCAN_INPUT = unless (/^\s*input scan_en;/m) { \
                      s{^(module \w+\([^;]*?)\);\n}{$$1, scan_en);\n  input scan_en;\n  wire scan_en;\n}m \
                        or die "no module header\n"; }

# A gate name that matches no cell of the netlist stops the job.
LP_TOP_OPEN_EDIT  = for my $$gate (split " ", $$ENV{LP_TOP_OPEN}) { \
                      my $$count = s{ICGx\w+_ASAP7_75t_\w+(\s+\\\Q$$gate\E\.u_icg\s+)\(((?:(?!;).)*?)\);}{ \
                        my ($$name, $$pins) = ($$1, $$2); \
                        my ($$clock) = $$pins =~ /\.CLK\(\s*([^()]*?)\s*\)/; \
                        my ($$gated) = $$pins =~ /\.GCLK\(\s*([^()]*?)\s*\)/; \
                        "BUFx2_ASAP7_75t_R$${name}(.A($$clock), .Y($$gated));" }gse; \
                      die "gate $$gate not found\n" if $$ENV{LP_TOP_STRICT} && $$count != 1; }

# $(call lp_top_open_copy,gates,from,to,strict)
lp_top_open_copy = LP_TOP_OPEN='$(1)' LP_TOP_STRICT='$(4)' perl -0777 -pe '$(LP_TOP_OPEN_EDIT)' $(2) > $(3)

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

# $(call lp_top_reference,unit,tree,dir)
define lp_top_reference
	$(SYNTHESIS) ref --top $(1) $(patsubst %,--lib %,$(call lp_top_libs,$(1))) $(LP_TOP_BOXES_$(1):%=--blackbox %) \
	  --findings $(3)/inputs/findings.txt -o $(3)/inputs/reference.v \
	  $(call lp_top_files,$(2),$(1)) > $(3)/reference.log 2>&1
	perl -0777 -i -pe '$(LP_TOP_SCAN_INPUT)' $(3)/inputs/reference.v
endef

# $(call lp_top_synthesis,unit,tree,dir)
define lp_top_synthesis
	mkdir -p $(3)
	$(if $(filter cicely_trk,$(1)),,printf '$(call lp_top_clocks,$(1))' > $(3)/unit.sdc)
	$(call run_synthesis,$(1),$(call lp_top_files,$(2),$(1)),$(call lp_top_sdc,$(1),$(3)),$(3),$(LP_TOP_BOXES_$(1)),$(LP_TOP_MACROS_$(1)),$(if $(LP_TOP_MACROS_$(1)),$(SRAM_LEF)))
endef

# $(call lp_top_check,unit,dir,start,label) passes only on exit 0 with
# the verdict line in the log
define lp_top_check
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(call lp_yaml_list,$(call lp_top_libs,$(1)))|" \
	  -e '/^@START@$$/{s||$(LP_TOP_STARTING_$(3))|;/^$$/d}' \
	  -e "s|@CLOCKS@|$(call lp_yaml_list,$(LP_TOP_CLOCKS_$(1)))|" \
	  -e "s|@STAGES@|$$(realpath $(2))/inputs/stages|" -e 's|@THREADS@|$(LP_EQUIVALENCE_THREADS)|' \
	  -e 's|@BUDGET@|$(call lp_setting,TOP_BUDGET,$(1),300)|' \
	  $(TOOLS_DIR)/lp_equivalence_top.yaml.in > $(2)/job.yaml
	@cd $$(realpath $(2)) && start=$$(date +%s) && status=0 && \
	  { $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 || status=$$?; } && \
	  verdict=$$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' equivalence.log | tail -1) && \
	  echo "$(4): $${verdict:-no verdict}, $$(( $$(date +%s) - start )) s" && \
	  test $$status -eq 0 && test "$$verdict" = 'Verdict: EQUIVALENT (exit 0)'
endef

# $(call lp_top_prove,unit,source,dir,reference_tree,open_gates,start,label)
define lp_top_prove
	@test -d $(4)/rtl || { echo "lp equivalence: no reference tree at '$(4)'"; exit 1; }
	@test -d $(2)/rtl || { echo "lp equivalence: no release 1.2 tree at '$(2)'"; exit 1; }
	rm -rf $(3) && mkdir -p $(3)/inputs/stages
	$(call lp_top_reference,$(1),$(4),$(3))
	$(call lp_top_synthesis,$(1),$(2),$(3)/synthesis)
	$(call lp_top_open_copy,$(5),$(3)/synthesis/synth.v,$(3)/inputs/netlist.v,1)
	cp $(3)/synthesis/stages/* $(3)/inputs/stages/
	for stage in $(3)/synthesis/stages/*.v; do \
	  $(call lp_top_open_copy,$(5),$$stage,$(3)/inputs/stages/$$(basename $$stage),); \
	done
	$(call lp_top_check,$(1),$(3),$(6),$(7))
endef

# ----------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------

LP_TOP_JOBS            := $(LP_TOP_UNITS) $(LP_TOP_OWN_UNITS:%=own-%)
LP_TOP_TARGETS         := $(LP_TOP_JOBS:%=lp-equivalence-top-%) lp-equivalence-top-bad-run

.PHONY: lp-equivalence-top lp-equivalence-top-bad $(LP_TOP_TARGETS)

$(LP_TOP_TARGETS): NUM_CORES := $(LP_EQUIVALENCE_THREADS)

# Every job runs, also after one has failed.
lp-equivalence-top:
	@failed=; \
	for job in $(LP_TOP_JOBS); do \
	  $(MAKE) --no-print-directory lp-equivalence-top-$$job || failed="$$failed $$job"; \
	done; \
	test -z "$$failed" || { echo "lp equivalence top: failed:$$failed"; exit 1; }

# The reference tree is made here, so that every caller of a proof gets
# it, make signoff's checks included.
$(LP_TOP_UNITS:%=lp-equivalence-top-%): lp-equivalence-top-%: $(LP_TOP_BASE_SOURCE)/patched
	$(call lp_top_prove,$*,$(LP_SOURCE),$(LP_TOP_EQUIVALENCE_DIR)/$*,$(LP_TOP_BASE_SOURCE),$(LP_TOP_OPEN_$*),$(call lp_setting,TOP_START,$*,any),$*)

$(LP_TOP_OWN_UNITS:%=lp-equivalence-top-own-%): lp-equivalence-top-own-%:
	$(call lp_top_prove,$*,$(LP_SOURCE),$(LP_TOP_EQUIVALENCE_DIR)/own_$*,$(LP_SOURCE),,any,$* (own RTL))

# A copy of the release 1.2 tree whose output gate misses its valid-bit
# term must fail the sender's proof with a difference (exit 1).
LP_TOP_BAD_DIR          = $(LP_TOP_EQUIVALENCE_DIR)/bad_input

lp-equivalence-top-bad:
	rm -rf $(LP_TOP_BAD_DIR) && mkdir -p $(LP_TOP_BAD_DIR)/source
	cp -r $(LP_SOURCE)/rtl $(LP_TOP_BAD_DIR)/source/
	patch -s -d $(LP_TOP_BAD_DIR)/source -p1 < $(LP_TOP_BAD_INPUT)
	-@$(MAKE) --no-print-directory lp-equivalence-top-bad-run
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(LP_TOP_BAD_DIR)/$(LP_TOP_BAD_UNIT)/equivalence.log \
	  && echo "bad input: $(LP_TOP_BAD_UNIT) fails as it must" \
	  || { echo "bad input: $(LP_TOP_BAD_UNIT) did not fail with a difference"; exit 1; }

lp-equivalence-top-bad-run: $(LP_TOP_BASE_SOURCE)/patched
	$(call lp_top_prove,$(LP_TOP_BAD_UNIT),$(LP_TOP_BAD_DIR)/source,$(LP_TOP_BAD_DIR)/$(LP_TOP_BAD_UNIT),$(LP_TOP_BASE_SOURCE),$(LP_TOP_OPEN_$(LP_TOP_BAD_UNIT)),$(call lp_setting,TOP_START,$(LP_TOP_BAD_UNIT),any),$(LP_TOP_BAD_UNIT) (bad input))
