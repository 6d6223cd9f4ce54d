read_db $::env(BUILD)/place_repair.odb
set block [ord::get_db_block]

# CHAIN 3 IN STITCHING ORDER
set chains [open $::env(BUILD)/scan_chains.txt]
set names {}
while {[gets $chains line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 1] == 3} {
        set names [lrange $fields 4 end]
    }
}
close $chains

proc scan_input {name} {
    [[ord::get_db_block] findInst $name] findITerm SI
}

# SWAP FLOPS 100 AND 200
# Their scan inputs and those of the flops after them trade nets, so the chain keeps its length and
# parity and only the order is wrong.
set moves {}
foreach {to from} {100 200  200 100  101 201  201 101} {
    lappend moves [scan_input [lindex $names $to]] [[scan_input [lindex $names $from]] getNet]
}
foreach {iterm net} $moves {
    $iterm disconnect
    $iterm connect $net
}

write_verilog $::env(CASE_NETLIST)
