read_db $::env(BUILD)/vtx_limit.odb

# Taps carry no function, and are left out as in the final netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
file mkdir $::env(BUILD)/vtx_limit
write_verilog -remove_cells $physical_only $::env(BUILD)/vtx_limit/$::env(TOP).v
