# The copy loses the scan outputs and the taps, which the RTL lacks.
read_db $::env(EQ_DATABASE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(EQ_NETLIST)
