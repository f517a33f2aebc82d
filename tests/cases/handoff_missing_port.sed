# ======================================================================
# handoff_missing_port.sed
# Input delay on a port the design lacks
# ======================================================================

$ a\
set_input_delay 100.0000 -clock [get_clocks {clk_core}] -max [get_ports {sample_l3[0]}]
