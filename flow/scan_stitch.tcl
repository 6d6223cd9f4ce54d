source flow/settings.tcl

read_db $::env(BUILD)/[expr {[info exists ::env(STITCH_FROM)] ? $::env(STITCH_FROM) : {place}}].odb
source flow/libraries.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The port that a net comes from, through buffers, inverters and clock gates; empty if logic is in the way.
proc source_port {net} {
    while {$net ne "NULL" && $net ne ""} {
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
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY CLOCK
set flops {core_clk {} cfg_clk {}}
set reset_registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "[$inst getName] is clocked from '$clock', not from core_clk or cfg_clk"
    }
    dict lappend flops $clock $inst
    if {[source_port [[$inst findITerm D] getNet]] in {core_rst_n cfg_rst_n}} {
        lappend reset_registers $inst
    }
}
puts "scan flops: [llength [dict get $flops core_clk]] on core_clk, [llength [dict get $flops cfg_clk]] on cfg_clk"

# CHAIN ORDER
# A group of flops is cut into stripes of equal count from west to east. Each chain runs north
# through the west half of its stripe and back south through the east half, so that it starts
# and ends near the scan pins on the south edge.
proc stripes {insts count} {
    set placed [lmap inst $insts { list [lindex [centre $inst] 0] [lindex [centre $inst] 1] $inst }]
    set placed [lsort -integer -index 0 $placed]
    set total [llength $placed]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set stripe [lrange $placed [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set north [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
        lappend chains [lmap item [concat $north $south] { lindex $item 2 }]
    }
    return $chains
}

# Chains 0 to 6 take the core_clk flops and chain 7 the cfg_clk flops, as the test constraints assume.
set chains [stripes [dict get $flops core_clk] [expr {$chain_count - 1}]]
lappend chains {*}[stripes [dict get $flops cfg_clk] 1]

# A chain must not end on the first register of a reset, which the crossing check treats as a synchronizer.
set chains [lmap chain $chains {
    set moves 0
    while {[lindex $chain end] in $reset_registers && $moves < [llength $chain]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
        incr moves
    }
    set chain
}]

# STITCH
# A cell whose outputs no longer drive anything goes, and so do the cells behind it that drove only it.
proc remove_unloaded {inst} {
    set pending [list $inst]
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loaded 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                    set loaded 1
                }
            } else {
                lappend inputs $net
            }
        }
        if {$loaded} continue
        odb::dbInst_destroy $inst
        foreach net $inputs {
            set driver [driver_of $net]
            if {$driver ne ""} {
                lappend pending [$driver getInst]
            }
        }
    }
}

set buffer_master [$db findMaster $scan_buffer]
set report [open $::env(BUILD)/scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_qn_scan"]
            $qn connect $previous
        }
    }

    # The RTL ties scan_out low; its tie buffer gives way to a buffer from the chain's last flop.
    set out_net [$scan_out getNet]
    set driver [driver_of $out_net]
    if {$driver ne ""} {
        $driver disconnect
        remove_unloaded [$driver getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [centre [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set clock [expr {$k == $chain_count - 1 ? "cfg_clk" : "core_clk"}]
    puts $report "chain $k $clock [llength $chain] [join [lmap inst $chain { $inst getName }] { }]"
    puts "chain $k: [llength $chain] flops on $clock"
}
close $report

# SCAN ENABLE TREE
# Sinks are split along the longer side of their box until each group fits one buffer.
proc split_groups {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]
}

set scan_enable [$block findNet scan_en]
$scan_enable setDoNotTouch 0
set sinks {}
foreach iterm [$scan_enable getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
}
set level 0
set buffers 0
while {[llength $sinks] > $scan_fanout} {
    set next {}
    set index 0
    foreach group [split_groups $sinks $scan_fanout] {
        set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "scan_en_${level}_$index"]
        set x 0
        set y 0
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_enable
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
        incr buffers
    }
    set sinks $next
    incr level
}
puts "scan enable tree: $buffers buffers in $level levels"

global_connect

write_db $::env(BUILD)/scan_stitch.odb
write_def $::env(BUILD)/scan_stitch.def
