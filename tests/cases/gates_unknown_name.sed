# ======================================================================
# gates_unknown_name.sed
# Lane clock gate renamed past the gate patterns
# ======================================================================

s/u_correlator\.g_unit\[1\]\.u_sum_gate\.u_icg/u_correlator.g_unit[1].u_spare_gate.u_icg/g
