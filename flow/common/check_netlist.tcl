# ======================================================================
# check_netlist.tcl
# Placed netlist for the equivalence check
# ======================================================================

# Scan outputs are dropped from this copy, as they are from the
# reference, since the RTL ties them low. Taps carry no logic.

read_db $::env(NETLIST_ODB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match {scan_out\[*\]} [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
