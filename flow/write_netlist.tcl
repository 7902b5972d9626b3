# ------------------------------------------------------------------
# write_netlist.tcl   Netlist of a saved layout stage
# ------------------------------------------------------------------

read_db $::env(NETLIST_SOURCE)
write_verilog $::env(NETLIST_TARGET)
