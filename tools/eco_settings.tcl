# ======================================================================
# eco_settings.tcl
# Layout tool settings of the ECO session
# ======================================================================

# The layout tool's repair buffers nets that run into or over hardened
# blocks against crosstalk from their neighbours, which no limit of the
# specification asks for. On the ECO it put 913 buffers on the new nets
# in the channels beside the lanes, against 14 slew and 7 length
# violations by the limits. The ECO repairs to the limits alone.
set_signoff_parts -noise_cures 0
