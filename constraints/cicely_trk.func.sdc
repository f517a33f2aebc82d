# ======================================================================
# cicely_trk.func.sdc
# Functional-mode constraints of the tracking array top
# ======================================================================

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk_core -period   941.17 [get_ports clk_core]
create_clock -name clk_ring -period 10000.00 [get_ports clk_ring]

# Divider gates
# The lanes are hardened and show only clk_core and clk_ring at their
# pins, so the top's own divider is the only one visible here.
set half_gate_output    [get_pins -hierarchical *divider*half*/GCLK]
set quarter_gate_output [get_pins -hierarchical *divider*qtr*/GCLK]
if {[llength $half_gate_output] != 1 || [llength $quarter_gate_output] != 1} {
    error "expected one half-rate and one quarter-rate gate in the top's clock divider"
}

# clk_half starts at the divider's gate, which passes one core high phase in every two core cycles.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 5} $half_gate_output
# clk_qtr starts at the divider's other gate, which passes one core high phase in every four.
create_generated_clock -name clk_qtr  -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 9} $quarter_gate_output

# Uncertainty
set_clock_uncertainty -setup  28.3 [get_clocks clk_core]
set_clock_uncertainty -setup  56.5 [get_clocks clk_half]
set_clock_uncertainty -setup 113.0 [get_clocks clk_qtr]
set_clock_uncertainty -setup 300.0 [get_clocks clk_ring]
set_clock_uncertainty -hold    8.0 [all_clocks]

# ======================================================================
# Variation and mode
# ======================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# Scan switched off
set_case_analysis 0 [get_ports scan_mode]
# Scan enable low
set_case_analysis 0 [get_ports scan_en]

# ======================================================================
# Port drive and load
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ======================================================================
# Samples and divider phase on clk_core
# ======================================================================
# div_phase tells the logic that drives epoch_strobe and takes the dump
# stream which core edges are clk_qtr edges. It leaves by the south edge
# and gets the sample inputs' 425 ps outside the block, which leaves
# 488 ps for the top's register beside its pin.

set sample_inputs [get_ports {sample_l1[*] sample_l2[*] sample_strobe}]
set phase_outputs [get_ports {div_phase[*]}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 425.0 $sample_inputs
set_input_delay  {*}$outside -min   0.0 $sample_inputs
set_output_delay {*}$outside -max 425.0 $phase_outputs
set_output_delay {*}$outside -min   0.0 $phase_outputs

# ======================================================================
# Epoch and dump stream on clk_qtr
# ======================================================================

set quarter_inputs  [get_ports {epoch_strobe dump_tready}]
set quarter_outputs [get_ports {dump_tdata[*] dump_tvalid dump_tlast}]

set outside [at_mean_arrival clk_qtr]
set_input_delay  {*}$outside -max 1700.0 $quarter_inputs
set_input_delay  {*}$outside -min    0.0 $quarter_inputs
set_output_delay {*}$outside -max 1880.0 $quarter_outputs
set_output_delay {*}$outside -min    0.0 $quarter_outputs

# ======================================================================
# Ring on clk_ring
# ======================================================================

set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]

set outside [at_mean_arrival clk_ring]
set_input_delay  {*}$outside -max 4000.0 $ring_inputs
set_input_delay  {*}$outside -min    0.0 $ring_inputs
set_output_delay {*}$outside -max 4000.0 $ring_outputs
set_output_delay {*}$outside -min    0.0 $ring_outputs

# ======================================================================
# Scan chains
# ======================================================================
# Chains 0 and 1 are the top's core chains and chain 2 its ring chain.
# Lane k owns chains 3+4k to 5+4k on clk_core and 6+4k on clk_ring. The
# core chains carry no data in func, but their ports keep a 300 ps budget
# on clk_core there, so that every endpoint stays constrained.

set core_chains {0 1}
set ring_chains {2}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend core_chains [expr {3 + 4 * $lane}] [expr {4 + 4 * $lane}] [expr {5 + 4 * $lane}]
    lappend ring_chains [expr {6 + 4 * $lane}]
}

set core_scan_inputs  [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set ring_scan_inputs  [get_ports [lmap chain $ring_chains { string cat "scan_in\[$chain\]" }]]
set ring_scan_outputs [get_ports [lmap chain $ring_chains { string cat "scan_out\[$chain\]" }]]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max  300.0 $core_scan_inputs
set_input_delay  {*}$outside -min    0.0 $core_scan_inputs
set_output_delay {*}$outside -max  300.0 $core_scan_outputs
set_output_delay {*}$outside -min    0.0 $core_scan_outputs

set outside [at_mean_arrival clk_ring]
set_input_delay  {*}$outside -max 4000.0 $ring_scan_inputs
set_input_delay  {*}$outside -min    0.0 $ring_scan_inputs
set_output_delay {*}$outside -max 4000.0 $ring_scan_outputs
set_output_delay {*}$outside -min    0.0 $ring_scan_outputs

# ======================================================================
# Crossings between clk_ring and the core clocks
# ======================================================================
# clk_ring is asynchronous to clk_core and its divided clocks. Every path
# between the two sides is bounded to one core period, clock latency
# aside. A handshake toggle then reaches its synchronizer within one core
# cycle, and the word held beside it arrives at least one core cycle
# before the synchronized toggle lets it be captured. The endpoints are
# found from the cell registers of each side, so the synchronizers' first
# stages (instances u_sync_*) and the held words are covered as the units
# are written. Hardened lanes and SRAMs are left out, since every pin of
# theirs is on one clock.

set crossing_bound 941.17

set domain(ring) [get_clocks clk_ring]
set domain(core) [get_clocks {clk_core clk_half clk_qtr}]

foreach {source sink} {ring core core ring} {
    set source_registers [get_cells -filter "ref_name =~ *_ASAP7_75t_*" [all_registers -cells -clock $domain($source)]]
    set sink_registers   [get_cells -filter "ref_name =~ *_ASAP7_75t_*" [all_registers -cells -clock $domain($sink)]]
    set sink_inputs {}
    foreach pin [get_pins -of_objects $sink_registers -filter "direction == input"] {
        dict set sink_inputs [get_full_name $pin] 1
    }

    set synchronizer_inputs {}
    set held_inputs         {}
    foreach pin [get_fanout -flat -endpoints_only -from [get_pins -of_objects $source_registers -filter "direction == output"]] {
        if {![dict exists $sink_inputs [get_full_name $pin]]} {
            continue
        }
        if {[string match *u_sync_* [get_full_name $pin]]} {
            lappend synchronizer_inputs $pin
        } else {
            lappend held_inputs $pin
        }
    }

    if {[llength $synchronizer_inputs]} {
        # A synchronizer's first stage samples a toggle or level of the other clock at any time, so its path only gets the bound.
        set_max_delay $crossing_bound -ignore_clock_latency -from $domain($source) -to $synchronizer_inputs
        # No hold relation exists between the two clocks at a synchronizer's first stage.
        set_false_path -hold -from $domain($source) -to $synchronizer_inputs
    }

    if {[llength $held_inputs]} {
        # Configuration, status and temperature-bin words stay stable while the other side captures them, so they only get the bound.
        set_max_delay $crossing_bound -ignore_clock_latency -from $domain($source) -to $held_inputs
        # No hold relation exists between the two clocks where a held word is captured.
        set_false_path -hold -from $domain($source) -to $held_inputs
    }
}

# ======================================================================
# Asynchronous resets
# ======================================================================
# rst_core_n and rst_ring_n reach only their synchronizers in
# reset_control. The same one-core-period bound makes a release reach its
# synchronizer within one core cycle. The pins get an unclocked arrival so
# that the timer starts the bounded paths there.

set reset_inputs [get_ports {rst_core_n rst_ring_n}]
set_input_delay 0.0 $reset_inputs

# The reset pins are asynchronous to every clock, so their paths only get the bound.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# An asynchronous reset pin has no hold relation to any clock.
set_false_path -hold -from $reset_inputs
