# ===========================================================================
# scan_netlist.tcl   Netlist with scan ports for shift simulation
# ===========================================================================

foreach lef $::env(SCAN_NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_NETLIST_DEF)

# Taps, fill and decaps hold no logic and have no simulation model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST_OUT)
