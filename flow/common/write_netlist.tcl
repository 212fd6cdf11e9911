# ============================================================================
# write_netlist.tcl : Verilog netlist of a saved layout database
# ============================================================================

read_db $::env(FLOW_ODB)
write_verilog $::env(FLOW_NETLIST)
