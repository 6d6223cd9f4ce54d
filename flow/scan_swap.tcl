source flow/settings.tcl

read_db $::env(BUILD)/floorplan.odb
source flow/libraries.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# SWAP
# Each flop is rebuilt as its scan twin under the same name. SDFH has only QN, like the flop it replaces.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp $scan_cell_pattern [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set swapped 0
foreach inst $flops {
    regexp $scan_cell_pattern [[$inst getMaster] getName] -> size vt
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "flops swapped to scan twins: $swapped"

# REGISTERS LEFT OVER
set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] isSequential] && ![string match SDFH* $master] && ![string match ICG* $master]} {
        incr left
        puts "not swapped: [$inst getName] ($master)"
    }
}
if {$left} {
    error "$left registers have no scan twin"
}

global_connect

write_db $::env(BUILD)/scan_swap.odb
write_def $::env(BUILD)/scan_swap.def
