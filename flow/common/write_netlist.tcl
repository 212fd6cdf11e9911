# ============================================================================
# write_netlist.tcl : Verilog netlist of a saved layout database
# ============================================================================

read_db $::env(FLOW_ODB)

# Ports left out of an equivalence copy (scan outputs, which the RTL ties low)
if {[info exists ::env(FLOW_DROP_PORTS)]} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        foreach pattern $::env(FLOW_DROP_PORTS) {
            if {[string match $pattern [$bterm getName]]} {
                $bterm disconnect
                odb::dbBTerm_destroy $bterm
                break
            }
        }
    }
}

write_verilog $::env(FLOW_NETLIST)
