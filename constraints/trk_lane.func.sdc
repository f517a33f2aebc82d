# ======================================================================
# trk_lane.func.sdc
# Functional-mode constraints of the tracking lane
# ======================================================================

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk_core -period   941.17 [get_ports clk_core]
create_clock -name clk_ring -period 10000.00 [get_ports clk_ring]

# Divider gates
set half_gate_output    [get_pins -hierarchical *divider*half*/GCLK]
set quarter_gate_output [get_pins -hierarchical *divider*qtr*/GCLK]
if {[llength $half_gate_output] != 1 || [llength $quarter_gate_output] != 1} {
    error "expected one half-rate and one quarter-rate gate in the clock divider"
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
# Core ports
# ======================================================================
# Each core port is registered on clk_core in the lane and in the top, and
# the path between the two registers crosses a channel of at most 12 um.
# Of the 941 ps period, 28 ps go to uncertainty and the rest is split into
# 450 ps outside the lane and 463 ps inside it.
#   Top to lane    clock to output 125, channel wire and buffer 80,
#                  skew between the levels 100, total 305 of 450
#   Lane to top    channel wire and buffer 80, setup 50, skew 100,
#                  total 230 of 450
# The lane keeps its port registers beside the pins, so 463 ps covers its
# own pin wiring with room to spare. Hold between the levels is repaired
# at the top, which sees both clock arrivals, so the minimum delays are 0.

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
# link takes half of the 10 ns ring period. Chain 3 is the ring chain and
# shares the ring ports' budget. The core chains carry no data in func,
# but their ports stay timed on clk_core, so that no endpoint is
# unconstrained. Their outputs cross the die to the top's south pins,
# which took up to 320 ps of buffered wire in the flat timing of the top,
# on top of the top's own 300 ps port budget. The outputs therefore leave
# 700 ps outside and 213 ps inside the lane.

set ring_inputs  [get_ports {ring_reset ring_in_data[*] ring_in_valid scan_in[3]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[3]}]

set outside [at_mean_arrival clk_ring]
set_input_delay  {*}$outside -max 5000.0 $ring_inputs
set_input_delay  {*}$outside -min    0.0 $ring_inputs
set_output_delay {*}$outside -max 5000.0 $ring_outputs
set_output_delay {*}$outside -min    0.0 $ring_outputs

set scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max  400.0 $scan_inputs
set_input_delay  {*}$outside -min    0.0 $scan_inputs
set_output_delay {*}$outside -max  700.0 $scan_outputs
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
