source flow/settings.tcl

read_db $::env(BUILD)/eco.odb

# FILL
# Every gap in the rows is filled, so that the wells run unbroken from tap to tap.
filler_placement $fill_cells
check_placement
global_connect

# HAND-OFF
set final $::env(BUILD)/final
file mkdir $final
write_db $::env(BUILD)/finish.odb
write_def $final/$::env(TOP).def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $final/$::env(TOP).v
