read_db $::env(RESULTS)/$::env(STAGE).odb

# The scan outputs repeat functional flops through the chains and are taken off this copy, as
# they are off the reference.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIVALENCE_NETLIST)
