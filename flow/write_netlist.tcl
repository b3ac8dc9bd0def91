read_db $::env(STAGE).odb
write_verilog $::env(NETLIST)

# EQUIVALENCE COPY
# The scan outputs are taken off a copy, since the RTL has no chains and the reference leaves them out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIVALENCE_NETLIST)
