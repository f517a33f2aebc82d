# ======================================================================
# cts.tcl
# Lane clock tree wire model
# ======================================================================

# The platform's clock wire estimate (51 ohm/um) is far above M5, where
# the tree's upper levels route. The tree and the repair after it are
# sized on M5.
set_wire_rc -clock -layer M5
