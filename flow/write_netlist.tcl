# ===========================================================================
# write_netlist.tcl   Placed netlist for the equivalence check
# ===========================================================================

# The chains drive scan_out only in the layout, so scan_out is taken off
# this copy as it is off the reference. Taps hold no logic.

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
