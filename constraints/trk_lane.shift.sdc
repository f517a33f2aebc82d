# ======================================================================
# trk_lane.shift.sdc
# Scan-shift constraints of the tracking lane
# ======================================================================

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk_core -period 10000.00 [get_ports clk_core]
create_clock -name clk_ring -period 10000.00 [get_ports clk_ring]

# Divider gates
set half_gate_output    [get_pins -hierarchical *divider*half*/GCLK]
set quarter_gate_output [get_pins -hierarchical *divider*qtr*/GCLK]
if {[llength $half_gate_output] != 1 || [llength $quarter_gate_output] != 1} {
    error "expected one half-rate and one quarter-rate gate in the clock divider"
}

# In shift scan_mode opens the divider's gate, so clk_half passes every core edge.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 1 $half_gate_output
# In shift scan_mode opens the divider's other gate, so clk_qtr passes every core edge too.
create_generated_clock -name clk_qtr  -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 1 $quarter_gate_output

# Uncertainty
set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold    8.0 [all_clocks]

# ======================================================================
# Variation and mode
# ======================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Scan enable high at the scan flops alone. Held at the port it would also
# reach the channel clock gates, and the timer passes no rising edge
# through a gate whose test enable is constant 1, which would leave the
# flops behind those gates without their shift hold checks.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
    # Shift selects the scan input of every scan flop.
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# scan_mode is left free for the same reason. Its only loads are the
# divider gates' test enables, and a free test enable times those gates as
# open, which is what scan_mode = 1 does in shift.

# ======================================================================
# Port drive and load
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ======================================================================
# Core ports
# ======================================================================
# The functional budgets are kept in shift, where the 10 ns period leaves
# ample room on both sides of each port. Their derivation stands in the
# functional constraints.

set core_inputs  [get_ports {core_reset div_clear sample_l1[*] sample_l2[*] sample_strobe epoch bias_data[*] bias_valid}]
set core_outputs [get_ports {report_data[*] report_valid div_phase[*]}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 450.0 $core_inputs
set_input_delay  {*}$outside -min   0.0 $core_inputs
set_output_delay {*}$outside -max 450.0 $core_outputs
set_output_delay {*}$outside -min   0.0 $core_outputs

# ======================================================================
# Ring and scan ports
# ======================================================================
# Ring bytes pass from one lane straight to the next, so each lane of a
# link takes half of the 10 ns ring period. Scan ports pass through the
# top unregistered and get the same 5 ns, which leaves the top 1 ns beyond
# its own 4 ns pin budget for the wire to the lane. Chain 3 is the ring
# chain.

set ring_inputs  [get_ports {ring_reset ring_in_data[*] ring_in_valid scan_in[3]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[3]}]

set outside [at_mean_arrival clk_ring]
set_input_delay  {*}$outside -max 5000.0 $ring_inputs
set_input_delay  {*}$outside -min    0.0 $ring_inputs
set_output_delay {*}$outside -max 5000.0 $ring_outputs
set_output_delay {*}$outside -min    0.0 $ring_outputs

set scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_en scan_mode}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 5000.0 $scan_inputs
set_input_delay  {*}$outside -min    0.0 $scan_inputs
set_output_delay {*}$outside -max 5000.0 $scan_outputs
set_output_delay {*}$outside -min    0.0 $scan_outputs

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
        # Configuration and status words stay stable while the other side captures them, so they only get the bound.
        set_max_delay $crossing_bound -ignore_clock_latency -from $domain($source) -to $held_inputs
        # No hold relation exists between the two clocks where a held word is captured.
        set_false_path -hold -from $domain($source) -to $held_inputs
    }
}

# ======================================================================
# Static inputs
# ======================================================================
# lane_index is tied at the top. It gets an unclocked arrival so that the
# timer starts its bounded paths at the pins.

set_input_delay 0.0 [get_ports lane_index[*]]

# lane_index is tied at the top and never changes, so it is bounded like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports lane_index[*]]
# A tied input has no hold relation to any clock.
set_false_path -hold -from [get_ports lane_index[*]]
