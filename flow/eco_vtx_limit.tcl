source flow/settings.tcl

read_db $::env(START_DATABASE)
source flow/libraries.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The port that a net comes from through buffers and inverters, or the clock gate that drives it;
# empty if logic is in the way.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# START
# Fill goes, and is laid again by the finish stage. Every other cell is recorded with its master and
# place, and every net with its pins, so that the report and the router see only what changed.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set start_nets [$net getName] [net_pins $net]
}
puts "start: [dict size $start_cells] cells, [dict size $start_nets] signal nets"

global_route -start_incremental

# NETLIST PATCH
source $::env(BUILD)/vtx_limit_patch.tcl
set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend new_cells $inst
    }
}
if {[llength $new_cells] != $patch_new_cells} {
    error "the patch adds $patch_new_cells cells, but [llength $new_cells] are unplaced"
}
puts "patch: [llength $new_cells] cells added, [llength $patch_flops] of them registers"

# PLACEMENT
# A new cell goes to the centre of the cells that it connects to: the driver of each input and the loads
# of each output. Cells that reach only other new cells wait for those, and a few passes then let each
# chain of new cells settle between its ends.
proc neighbour_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isOutputSignal]} {
            set others [loads_of $net]
        } else {
            set others [driver_of $net]
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        foreach other $others {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] ni {NONE UNPLACED}} {
                lappend points [centre $cell]
            }
        }
    }
    return $points
}

proc place_at_centre {inst points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set pending $new_cells
while {[llength $pending]} {
    set waiting {}
    set placed {}
    foreach inst $pending {
        set points [neighbour_points $inst]
        if {[llength $points]} {
            lappend placed [list $inst $points]
        } else {
            lappend waiting $inst
        }
    }
    if {![llength $placed]} {
        error "[llength $waiting] new cells reach no placed cell, such as [[lindex $waiting 0] getName]"
    }
    foreach entry $placed {
        place_at_centre {*}$entry
    }
    set pending $waiting
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        place_at_centre $inst [neighbour_points $inst]
    }
}

# CLOCKS AND SCAN ENABLE
# Each register in the start database is filed under the branch of its clock: the port for a free
# branch, the clock gate for a gated one. A new register takes the clock leaf and the scan enable net of
# the nearest register on its own branch.
set start_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_cells [$inst getName]]} continue
    set branch [source_of [[$inst findITerm CLK] getNet]]
    dict lappend start_flops $branch [list $inst [centre $inst]]
}

proc nearest_flop {branch place} {
    set best ""
    set best_distance 1e18
    foreach entry [dict get $::start_flops $branch] {
        lassign $entry inst centre
        set gap [distance $centre $place]
        if {$gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    return $best
}

foreach entry $patch_flops {
    lassign $entry name clock gate
    set inst [patch_inst $name]
    set branch [expr {$gate ne "" ? $gate : $clock}]
    if {![dict exists $start_flops $branch]} {
        error "$name: no register of the start database is clocked from $branch"
    }
    set neighbour [nearest_flop $branch [centre $inst]]
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    puts "[$inst getName]: clock and scan enable from [$neighbour getName] ([[[$neighbour findITerm CLK] getNet] getName])"
}

# SCAN CHAINS
# The new registers of a clock go at the end of one chain of that clock: the cfg_clk chain, and the
# core_clk chain whose last register lies nearest to them. They are taken in nearest-neighbour order
# from the old last register, and a reset register is not left at the end.
set chains {}
set chain_clocks {}
set chain_file [open $::env(START_CHAINS)]
while {[gets $chain_file line] >= 0} {
    if {![regexp {^chain (\d+) (\S+) (\d+) (.*)$} $line -> index clock length names]} {
        error "unreadable line in $::env(START_CHAINS): $line"
    }
    set names [split $names " "]
    if {[llength $names] != $length} {
        error "chain $index lists [llength $names] registers for a length of $length"
    }
    dict set chains $index $names
    dict set chain_clocks $index $clock
}
close $chain_file
set start_lengths [dict map {index names} $chains { llength $names }]

set new_by_clock {}
foreach entry $patch_flops {
    lassign $entry name clock gate
    dict lappend new_by_clock $clock [patch_inst $name]
}

set chain_report {}
dict for {clock insts} $new_by_clock {
    set xs [lmap inst $insts { lindex [centre $inst] 0 }]
    set ys [lmap inst $insts { lindex [centre $inst] 1 }]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set chosen ""
    set best_distance 1e18
    dict for {index names} $chains {
        if {[dict get $chain_clocks $index] ne $clock} continue
        set last [patch_inst [lindex $names end]]
        set gap [distance [centre $last] $middle]
        if {$gap < $best_distance} {
            set chosen $index
            set best_distance $gap
        }
    }
    if {$chosen eq ""} {
        error "no chain of $clock for [llength $insts] new registers"
    }
    set old_last [patch_inst [lindex [dict get $chains $chosen] end]]

    set order {}
    set place [centre $old_last]
    set left $insts
    while {[llength $left]} {
        set next [lindex $left 0]
        foreach inst $left {
            if {[distance [centre $inst] $place] < [distance [centre $next] $place]} {
                set next $inst
            }
        }
        lappend order $next
        set place [centre $next]
        set left [lsearch -all -inline -not -exact $left $next]
    }
    set moves 0
    while {[source_of [[[lindex $order end] findITerm D] getNet]] in {core_rst_n cfg_rst_n} && $moves < [llength $order]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        incr moves
    }

    # The buffers and inverters between the old last register and the scan output stay, and the first of
    # them takes the new last register's output.
    set scan_out [$block findBTerm "scan_out\[$chosen\]"]
    set net [$scan_out getNet]
    set tap ""
    while {$tap eq ""} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "scan_out\[$chosen\] is not driven through buffers from [$old_last getName]"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            error "scan_out\[$chosen\] is driven by [$inst getName], not by a buffer or inverter"
        }
        set input [$inst findITerm A]
        set source [driver_of [$input getNet]]
        if {$source ne "" && [$source getInst] eq $old_last} {
            set tap $input
        }
        set net [$input getNet]
    }

    set previous [[$old_last findITerm QN] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_qn_scan"]
            $qn connect $previous
        }
    }
    $tap disconnect
    $tap connect $previous
    dict set chains $chosen [concat [dict get $chains $chosen] [lmap inst $order { $inst getName }]]
    puts "chain $chosen ($clock): [llength $order] registers appended after [$old_last getName]"
}

# LEGALIZATION
# Every start cell is locked, so that only the new cells move onto free sites.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# DEAD CELLS
# A released net that lost its last load takes its driver with it, and the cells behind that drove
# only the removed ones.
proc remove_unloaded {inst} {
    set removed 0
    set pending [list [$inst getName]]
    while {[llength $pending]} {
        set inst [$::block findInst [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        if {$inst eq "NULL"} continue
        set loaded 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
                    set loaded 1
                }
            } else {
                lappend inputs $net
            }
        }
        if {$loaded || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        puts "removed: [$inst getName] ([[$inst getMaster] getName])"
        lappend ::removed_names [$inst getName]
        odb::dbInst_destroy $inst
        incr removed
        foreach net $inputs {
            set driver [driver_of $net]
            if {$driver ne ""} {
                lappend pending [[$driver getInst] getName]
            }
        }
    }
    return $removed
}

set removed_cells 0
set removed_names {}
foreach name $patch_released {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    if {$driver ne ""} {
        incr removed_cells [remove_unloaded [$driver getInst]]
    }
}
if {$removed_cells != $patch_dead_cells} {
    error "$removed_cells cells were removed, but the patch found $patch_dead_cells dead"
}
set emptied 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
global_connect

# MOVED CELLS
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "moved: $name"
    }
}
if {$moved} {
    error "$moved start cells moved or changed master"
}

# INCREMENTAL ROUTING
# Nets whose pins changed lose their wires and are routed again. The global router follows the same edits.
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

# DETAILED ROUTING
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched, next to
# a new cell. The nets on the cells that it names lose their wires too, and the router runs once more.
lassign [split $signal_layers -] bottom_layer top_layer
set route_command [list detailed_route -output_drc $reports/vtx_limit_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]
if {[catch $route_command message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set freed 0
    foreach word [regexp -all -inline {[^\s/()]+} $message] {
        set inst [$block findInst $word]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            dict set touched [$net getName] $net
            incr freed
        }
    }
    if {!$freed} {
        error "DRT-1231 names no cell whose nets could be routed again: $message"
    }
    puts "DRT-1231: $freed more nets routed again"
    eval $route_command
}
if {[file size $reports/vtx_limit_drc.rpt] > 0} {
    error "detailed routing left violations, see $reports/vtx_limit_drc.rpt"
}
puts "antenna violations: [check_antennas -report_file $reports/vtx_limit_antennas.rpt]"

# SCAN CHAIN LIST
set chain_file [open $::env(BUILD)/scan_chains.txt w]
dict for {index names} $chains {
    puts $chain_file "chain $index [dict get $chain_clocks $index] [llength $names] [join $names { }]"
}
close $chain_file

# REPORT
set report [open $reports/vtx_limit.txt w]
puts $report "cells added      [llength $new_cells]"
puts $report "registers added  [llength $patch_flops]"
puts $report "cells removed    $removed_cells"
puts $report "cells moved      $moved"
puts $report "nets emptied     $emptied"
puts $report "nets routed      [dict size $touched]"
dict for {index names} $chains {
    puts $report [format "chain %d %-8s %5d -> %5d" $index [dict get $chain_clocks $index] \
        [dict get $start_lengths $index] [llength $names]]
}
close $report
puts [exec cat $reports/vtx_limit.txt]

# The names that the frozen comparison lists as exceptions.
set cell_list [open $reports/vtx_limit_cells.txt w]
foreach entry $patch_flops {
    puts $cell_list "register [lindex $entry 0]"
}
foreach name $removed_names {
    puts $cell_list "removed $name"
}
close $cell_list

write_db $::env(BUILD)/vtx_limit.odb
write_def $::env(BUILD)/vtx_limit.def
