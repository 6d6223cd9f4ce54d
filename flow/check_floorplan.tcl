source flow/settings.tcl

# TARGETS
set target_utilization 0.52
set target_aspect_ratio 1.6
set target_halo 2.0
set target_channel 8.0
set target_chains 8
set target_top_layer M7

read_db $::env(BUILD)/$::env(STAGE).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc microns {value} {
    expr {double($value) / $::dbu}
}

# SETTINGS
if {$utilization != $target_utilization} {
    fail "settings: utilization $utilization, target $target_utilization"
}
if {$aspect_ratio != $target_aspect_ratio} {
    fail "settings: aspect ratio $aspect_ratio, target $target_aspect_ratio"
}
if {$macro_halo < $target_halo} {
    fail "settings: macro halo $macro_halo um, target $target_halo"
}
if {$z_channel < $target_channel} {
    fail "settings: z channel $z_channel um, target at least $target_channel"
}
if {$chain_count != $target_chains} {
    fail "settings: $chain_count scan chains, target $target_chains"
}
foreach layers [list $signal_layers $clock_layers] {
    if {[lindex [split $layers -] end] ne $target_top_layer} {
        fail "settings: routing layers $layers, target up to $target_top_layer"
    }
}

# OUTLINE
# The die's width may differ from the target ratio times its height by less than one site.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ratio [expr {double([$die dx]) / [$die dy]}]
set width_error [expr {abs([$die dx] - $target_aspect_ratio * [$die dy])}]
if {$width_error >= $site_width} {
    fail [format "outline: die is %.3f x %.3f um, %.4f times as wide as tall, target %.1f within one site" \
        [microns [$die dx]] [microns [$die dy]] $ratio $target_aspect_ratio]
} else {
    puts [format "outline: die %.3f x %.3f um, %.4f times as wide as tall" [microns [$die dx]] [microns [$die dy]] $ratio]
}

# UTILIZATION
set start [odb::dbDoubleProperty_find $block placement_start_utilization]
if {$start eq "NULL"} {
    fail "utilization: the database does not hold the utilization at the start of placement"
} elseif {abs([$start getValue] - $target_utilization) > 0.01} {
    fail [format "utilization at the start of placement is %.1f %%, not %.0f +- 1 %%" [expr {100 * [$start getValue]}] [expr {100 * $target_utilization}]]
} else {
    puts [format "utilization at the start of placement: %.1f %%" [expr {100 * [$start getValue]}]]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 4} {
    fail "macros: found [llength $macros], expected 4"
}
set grid [$tech getManufacturingGrid]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $macro && [[$box getBox] overlaps [[$other getBBox] getBox]]} {
            fail "$name overlaps [$other getName]"
        }
    }
    if {[string match u_buffer.*_a.* $name]} {
        set expected R0
        set edge_gap [expr {[$core yMax] - [$box yMax]}]
    } else {
        set expected MX
        set edge_gap [expr {[$box yMin] - [$core yMin]}]
    }
    if {[$macro getOrient] ne $expected} {
        fail "$name is turned [$macro getOrient], not $expected with its pins to the west"
    }
    if {$edge_gap != 0} {
        fail "$name stands [microns $edge_gap] um off its edge of the core"
    }
}
foreach bank {a b} {
    set circle [lsearch -inline -glob [lmap macro $macros { list [$macro getName] $macro }] "u_buffer.u_circle_$bank.*"]
    set z [lsearch -inline -glob [lmap macro $macros { list [$macro getName] $macro }] "u_buffer.u_z_$bank.*"]
    if {$circle eq "" || $z eq ""} {
        fail "bank $bank: circle or z macro missing"
        continue
    }
    set channel [microns [expr {[[[lindex $z 1] getBBox] xMin] - [[[lindex $circle 1] getBBox] xMax]}]]
    if {$channel < $target_channel} {
        fail "bank $bank: channel at the z macro's pins is $channel um, under $target_channel"
    }
}

# HALOS
set halo [expr {round($target_halo * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set keepout [odb::Rect]
    $keepout init [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set blocked [[$blockage getBBox] getBox]
        if {[$blocked xMin] <= [$keepout xMin] && [$blocked yMin] <= [$keepout yMin] \
                && [$blocked xMax] >= [$keepout xMax] && [$blocked yMax] >= [$keepout yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "[$macro getName] has no placement blockage over its $target_halo um halo"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$keepout xMin] && [$cell xMin] < [$keepout xMax] \
                && [$cell yMax] > [$keepout yMin] && [$cell yMin] < [$keepout yMax]} {
            fail "[$inst getName] lies inside the halo of [$macro getName]"
        }
    }
}

# PINS
set track_low [expr {[lindex $track_pin_span 0] * [$die dy]}]
set track_high [expr {[lindex $track_pin_span 1] * [$die dy]}]
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        trk_* { set expected left }
        vtx_* { set expected right }
        s_axi_* - cfg_clk - cfg_rst_n { set expected top }
        default { set expected bottom }
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                fail "$name has a pin on [[$shape getTechLayer] getName], above $target_top_layer"
            }
            if {[$shape xMin] <= [$die xMin]} {
                set edge left
            } elseif {[$shape xMax] >= [$die xMax]} {
                set edge right
            } elseif {[$shape yMin] <= [$die yMin]} {
                set edge bottom
            } elseif {[$shape yMax] >= [$die yMax]} {
                set edge top
            } else {
                set edge inside
            }
            if {$edge ne $expected} {
                fail "$name is on the $edge edge, not the $expected"
            }
            set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {$expected eq "left" && ($middle < $track_low || $middle > $track_high)} {
                fail "$name is not at mid-height of the west edge"
            }
        }
    }
}

# ROUTING LAYERS
if {[$block getMaxRoutingLayer] > $top_level} {
    fail "signal routing is allowed above $target_top_layer"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            fail "[$net getName] is routed on [$layer getName]"
            break
        }
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}

# SCAN CHAINS
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(CK)?(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The next scan input or scan output that a net reaches, through buffers and inverters.
proc next_in_chain {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(CK)?(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
for {set k 0} {$k < $target_chains} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set clocks {}
    set last ""
    set length 0
    set end ""
    while {$length <= $scan_flops} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            fail "chain $k: [llength $next] successors after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        set last $item
        incr length
        dict set clocks [source_port [[$last findITerm CLK] getNet]] 1
        set net [[$last findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$k\]"} {
        fail "chain $k does not end at scan_out\[$k\]"
    }
    if {[dict size $clocks] != 1} {
        fail "chain $k mixes clocks: [dict keys $clocks]"
    }
    if {$last ne "" && [source_port [[$last findITerm D] getNet]] in {core_rst_n cfg_rst_n}} {
        fail "chain $k ends on the reset register [$last getName]"
    }
    incr chained $length
    puts "chain $k: $length flops on [dict keys $clocks]"
}
if {$chained != $scan_flops} {
    fail "chains hold $chained of $scan_flops scan flops"
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
