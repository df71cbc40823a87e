source flow/common.tcl
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]

# The equivalence check compares the design without its scan outputs, which the RTL ties low and the
# stitched netlist drives from the chains.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST)
