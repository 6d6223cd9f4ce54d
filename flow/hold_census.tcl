source flow/settings.tcl
source flow/stage_checks.tcl

read_db $::env(BUILD)/leakage.odb
set ::clock_tree_built 1
source flow/scenes.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Report files
set report_file $::env(BUILD)/reports/hold_census.txt
if {[info exists ::env(HOLD_CENSUS)]} {
    set report_file $::env(HOLD_CENSUS)
}
set table_file [file join [file dirname $report_file] hold_chains.tsv]
file mkdir [file dirname $report_file]
file delete $report_file $table_file

set report_lines {}
proc note {text} {
    lappend ::report_lines $text
    puts $text
}

# Scenes of every mode
set scene_names [lmap scene [sta::scenes] { $scene name }]
foreach mode $timing_modes {
    foreach corner {slow fast} {
        if {"${mode}_$corner" ni $scene_names} {
            error "hold census: scene ${mode}_$corner is missing"
        }
    }
}

# HOLD BUFFERS
set block [ord::get_db_block]
set holds {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
        error "hold census: [$inst getName] is a $master, not a buffer"
    }
    dict set holds [$inst getName] $inst
}
if {![dict size $holds]} {
    error "hold census: no hold buffers in $::env(BUILD)/leakage.odb"
}

# The timer's names keep brackets plain, where the layout database escapes them.
proc timer_pin {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
        error "hold census: the timer has no pin [$iterm getName]"
    }
    return $pin
}

proc unit_of {name} {
    if {[string first . $name] < 0} {
        return "top level"
    }
    lindex [split $name .] 0
}

# LOADS AND CHAINS
# Where a hold buffer drives two others, its chain is a tree and is kept whole.
set parent {}
set drivers {}
set children {}
set direct_loads {}
set loads {}
dict for {name inst} $holds {
    dict set children $name {}
    dict set direct_loads $name {}
}
dict for {name inst} $holds {
    # Driver or upstream buffer
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [dict exists $holds [[$driver getInst] getName]]} {
        set upstream [[$driver getInst] getName]
        dict set parent $name $upstream
        dict lappend children $upstream $name
    } else {
        dict set parent $name ""
        if {$driver ne ""} {
            set pin [timer_pin $driver]
            dict set drivers $name [dict create pin $pin name [get_full_name $pin] \
                inst [$driver getInst] master [[[$driver getInst] getMaster] getName]]
        } else {
            set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]} }]
            if {[llength $ports] != 1} {
                error "hold census: no driver found for the chain at $name"
            }
            dict set drivers $name [dict create pin "" name [lindex $ports 0] inst "" master port]
        }
    }

    # Loads other than hold buffers
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load_inst [$iterm getInst]
        if {[dict exists $holds [$load_inst getName]]} continue
        set master [$load_inst getMaster]
        set pin_name [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            set class "SRAM input"
        } elseif {[string match ICG* [$master getName]]} {
            set class "clock gate"
        } elseif {[$master isSequential] && $pin_name eq "D"} {
            set class "register D"
        } elseif {[$master isSequential] && $pin_name eq "SI"} {
            set class "register SI"
        } else {
            set class other
        }
        set pin [timer_pin $iterm]
        set key [get_full_name $pin]
        dict set loads $key [dict create pin $pin class $class buffer $name inst $load_inst \
            unit [unit_of [get_full_name [get_cells -of_objects $pin]]]]
        dict lappend direct_loads $name $key
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set pin [sta::find_pin [$bterm getName]]
        if {$pin eq "NULL" || $pin eq ""} {
            error "hold census: the timer has no port [$bterm getName]"
        }
        dict set loads [$bterm getName] [dict create pin $pin class "output port" buffer $name inst "" unit ports]
        dict lappend direct_loads $name [$bterm getName]
    }
}

# Chains from the head down
proc chain_order {name} {
    set order [list $name]
    foreach child [dict get $::children $name] {
        lappend order {*}[chain_order $child]
    }
    return $order
}

set chains {}
dict for {name upstream} $parent {
    if {$upstream eq ""} {
        lappend chains [chain_order $name]
    }
}
set chained [tcl::mathop::+ {*}[lmap chain $chains { llength $chain }]]
if {$chained != [dict size $holds]} {
    error "hold census: $chained of [dict size $holds] hold buffers lie on chains with a head"
}

set chain_of {}
set chain_loads {}
set index 0
foreach chain $chains {
    set keys {}
    foreach name $chain {
        dict set chain_of $name $index
        lappend keys {*}[dict get $direct_loads $name]
    }
    if {![llength $keys]} {
        error "hold census: the chain at [lindex $chain 0] drives nothing"
    }
    dict set chain_loads $index $keys
    incr index
}

# Buffers on the way to each load
dict for {key load} $loads {
    set path {}
    for {set name [dict get $load buffer]} {$name ne ""} {set name [dict get $parent $name]} {
        set path [linsert $path 0 $name]
    }
    dict set loads $key path $path
}

# Loads on logic pass their delay on, so their unit is that of the endpoint of their worst hold path.
dict for {key load} $loads {
    if {[dict get $load class] ne "other"} continue
    set ends [find_timing_paths -path_delay min -sort_by_slack -through [dict get $load pin]]
    if {![llength $ends]} {
        error "hold census: no hold path through $key"
    }
    set endpoint [get_property [lindex $ends 0] endpoint]
    if {[get_property $endpoint is_port]} {
        dict set loads $key unit ports
    } else {
        dict set loads $key unit [unit_of [get_full_name [get_property $endpoint instance]]]
    }
}

# COUPLED CHAINS
# A chain whose loads lead through logic into another chain shares its paths with it, and then the
# first-order figures of the two do not add. Such pairs are found by walking the logic cone of each
# load that is not an endpoint.
set coupled {}
dict for {key load} $loads {
    if {[dict get $load class] ne "other"} continue
    set own [dict get $chain_of [dict get $load buffer]]
    set front [list [dict get $load inst]]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            set name [$inst getName]
            if {[dict exists $holds $name] && [dict get $chain_of $name] != $own} {
                dict set coupled $own 1
                dict set coupled [dict get $chain_of $name] 1
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach sink [$net getITerms] {
                    if {[$sink isInputSignal]} {
                        lappend next [$sink getInst]
                    }
                }
            }
        }
        set front $next
    }
}

# STAGE OF ORIGIN
# A buffer comes from the first checkpoint that lists it. Those of release 1.0 are read from BASE_BUILD.
set base_build build/[$block getName]
if {[info exists ::env(BASE_BUILD)]} {
    set base_build $::env(BASE_BUILD)
}
set eco_stage "ECO on extracted wires, 1.0"
set checkpoints [list \
    "placement repair" $base_build/place_repair.def \
    "clock tree" $base_build/cts.def \
    "global route" $base_build/global_route.def \
    "detailed route" $base_build/detail_route.def \
    $eco_stage $base_build/eco.def \
    "vertex limit patch, 1.1" $::env(BUILD)/vtx_limit.def \
    "ECO on extracted wires, 1.1" $::env(BUILD)/eco.def]
# A build's census of its own database has no patch and one ECO.
if {[file normalize $base_build] eq [file normalize $::env(BUILD)]} {
    set eco_stage "ECO on extracted wires"
    set checkpoints [lrange $checkpoints 0 7]
    lappend checkpoints $eco_stage $base_build/eco.def
}

proc hold_components {file} {
    set names {}
    set channel [open $file]
    while {[gets $channel line] >= 0 && ![string match "COMPONENTS *" $line]} {}
    if {[eof $channel]} {
        close $channel
        error "hold census: $file has no COMPONENTS section"
    }
    while {[gets $channel line] >= 0 && ![string match "END COMPONENTS*" $line]} {
        if {[regexp {^\s*- (hold\d+) } $line -> name]} {
            lappend names $name
        }
    }
    close $channel
    return $names
}

set origin {}
foreach {stage file} $checkpoints {
    foreach name [hold_components $file] {
        if {[dict exists $holds $name] && ![dict exists $origin $name]} {
            dict set origin $name $stage
        }
    }
}
dict for {name inst} $holds {
    if {![dict exists $origin $name]} {
        error "hold census: $name is in no checkpoint"
    }
}

# TIMING
# Earliest arrival and least hold slack in ps at a pin, by scene and edge. The timer keeps a path for
# each scene, edge and clock at a vertex, and the path's tag names its scene and edge. A slack of
# 1e30 s marks a pin that no hold check sees in that scene.
proc pin_timing {pin} {
    set timing {}
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    foreach edge {rise fall} {
        set tag_edge [dict get {rise ^min fall vmin} $edge]
        set paths [sta::Vertex_path_iterator $vertex $edge min]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            set scene [lindex $tag 1]
            if {$scene ni $::scene_names || [lindex $tag 2] ne $tag_edge} {
                $paths finish
                error "hold census: unexpected path tag '$tag' at [get_full_name $pin]"
            }
            set arrival [expr {1e12 * [$path arrival]}]
            set slack [expr {1e12 * [$path slack]}]
            if {![dict exists $timing $scene $edge arrival] || $arrival < [dict get $timing $scene $edge arrival]} {
                dict set timing $scene $edge arrival $arrival
            }
            if {$slack < 1e6 && (![dict exists $timing $scene $edge slack] || $slack < [dict get $timing $scene $edge slack])} {
                dict set timing $scene $edge slack $slack
            }
        }
        $paths finish
    }
    return $timing
}

# Buffer inputs and loads
set input_timing {}
dict for {name inst} $holds {
    dict set input_timing $name [pin_timing [timer_pin [$inst findITerm A]]]
}
set unchecked 0
set part_checked 0
dict for {key load} $loads {
    set timing [pin_timing [dict get $load pin]]
    dict set loads $key timing $timing
    set checked 0
    foreach scene $scene_names {
        foreach edge {rise fall} {
            if {[dict exists $timing $scene $edge slack]} {
                incr checked
            }
        }
    }
    if {!$checked} {
        incr unchecked
    } elseif {$checked < 2 * [llength $scene_names]} {
        incr part_checked
    }
}

# Buffer input to load, ps
proc delays_to {key name} {
    set load [dict get $::loads $key]
    set delays {}
    dict for {scene edges} [dict get $load timing] {
        dict for {edge values} $edges {
            if {![dict exists $::input_timing $name $scene $edge arrival]} {
                if {[dict exists $values slack]} {
                    error "hold census: no $scene $edge arrival at $name/A, which leads to $key"
                }
                continue
            }
            dict set delays $scene $edge [expr {[dict get $values arrival] - [dict get $::input_timing $name $scene $edge arrival]}]
        }
    }
    return $delays
}

# Slack left by scene, ps
proc slack_left {key delays} {
    set left {}
    dict for {scene edges} [dict get $::loads $key timing] {
        dict for {edge values} $edges {
            if {![dict exists $values slack]} continue
            set less 0.0
            if {[dict exists $delays $scene $edge]} {
                set less [dict get $delays $scene $edge]
            }
            set slack [expr {[dict get $values slack] - $less}]
            if {![dict exists $left $scene] || $slack < [dict get $left $scene]} {
                dict set left $scene $slack
            }
        }
    }
    return $left
}

proc scene_max {delays} {
    dict map {scene edges} $delays { tcl::mathfunc::max {*}[dict values $edges] }
}

# REMOVAL
# Buffers go from the end of each chain, one at a time, while every load below keeps the hold
# margin in every scene and on both edges. A buffer goes only after every buffer below it. Coupled
# chains are judged alone here but keep their buffers in the count, since their removals would add
# up on the common paths.
set alone {}
foreach chain $chains {
    foreach name [lreverse $chain] {
        set below [dict get $children $name]
        if {[llength [lmap child $below { expr {[dict exists $alone $child] ? [continue] : $child} }]]} continue
        set keeps 1
        foreach key [dict get $chain_loads [dict get $chain_of $name]] {
            if {$name ni [dict get $loads $key path]} continue
            dict for {scene slack} [slack_left $key [delays_to $key $name]] {
                if {$slack < $hold_margin} {
                    set keeps 0
                }
            }
        }
        if {$keeps} {
            dict set alone $name 1
        }
    }
}
set removed [dict filter $alone script {name flag} { expr {![dict exists $coupled [dict get $chain_of $name]]} }]

proc removable {chain flags} {
    lmap name $chain { expr {[dict exists $flags $name] ? $name : [continue]} }
}

# Figures by load
dict for {key load} $loads {
    set path [dict get $load path]
    set whole [delays_to $key [lindex $path 0]]
    dict set loads $key whole $whole
    dict set loads $key without [slack_left $key $whole]
    set gone [removable $path $removed]
    dict set loads $key gone [llength $gone]
    if {[llength $gone]} {
        set cut [delays_to $key [lindex $gone 0]]
    } else {
        set cut {}
    }
    dict set loads $key cut $cut
    dict set loads $key left [slack_left $key $cut]
    dict set loads $key now [slack_left $key {}]
}

# CHAIN TABLE
# Rows by load, worst edge
set columns {chain buffers removable removable_alone buffer_names removable_names masters origin driver driver_master
    load class unit coupled}
foreach scene $scene_names {
    lappend columns delay_$scene slack_$scene without_chain_$scene
}
lappend columns removable_on_path
foreach scene $scene_names {
    lappend columns removed_delay_$scene slack_left_$scene
}
set table_rows [list [join $columns \t]]

proc ps {values scene} {
    if {[dict exists $values $scene]} {
        format %.1f [dict get $values $scene]
    } else {
        return -
    }
}

set index 0
foreach chain $chains {
    set head [lindex $chain 0]
    set driver [dict get $drivers $head]
    set masters [lsort -unique [lmap name $chain { [[dict get $holds $name] getMaster] getName }]]
    set stages [lsort -unique [lmap name $chain { dict get $origin $name }]]
    set gone [removable $chain $removed]
    foreach key [dict get $chain_loads $index] {
        set load [dict get $loads $key]
        set row [list $index [llength $chain] [llength $gone] [llength [removable $chain $alone]] [join $chain ,] \
            [expr {[llength $gone] ? [join $gone ,] : "-"}] [join $masters ,] [join $stages ,] \
            [dict get $driver name] [dict get $driver master] $key [dict get $load class] [dict get $load unit] \
            [expr {[dict exists $coupled $index] ? "yes" : "no"}]]
        set whole [scene_max [dict get $load whole]]
        set cut [scene_max [dict get $load cut]]
        foreach scene $scene_names {
            lappend row [ps $whole $scene] [ps [dict get $load now] $scene] [ps [dict get $load without] $scene]
        }
        lappend row [dict get $load gone]
        foreach scene $scene_names {
            if {![dict get $load gone] && [dict exists $whole $scene]} {
                dict set cut $scene 0.0
            }
            lappend row [ps $cut $scene] [ps [dict get $load left] $scene]
        }
        lappend table_rows [join $row \t]
    }
    incr index
}

# BUFFERS AND CHAINS
proc count_by {pairs} {
    set counts {}
    foreach {key weight} $pairs {
        dict incr counts $key $weight
    }
    return [lsort -stride 2 -index 0 $counts]
}

set master_of {}
dict for {name inst} $holds {
    dict set master_of $name [[$inst getMaster] getName]
}
set branched 0
foreach chain $chains {
    if {[tcl::mathfunc::max {*}[lmap name $chain { llength [dict get $children $name] }]] > 1} {
        incr branched
    }
}
note "HOLD BUFFERS AND CHAINS"
note [format "hold buffers %d in %d chains, %d of them branched" [dict size $holds] [llength $chains] $branched]
note [format "%-20s %8s %8s" master buffers chains]
set by_master [count_by [concat {*}[lmap name [dict keys $holds] { list [dict get $master_of $name] 1 }]]]
foreach {master buffers} $by_master {
    set holding [llength [lmap chain $chains { expr {$master in [lmap name $chain { dict get $master_of $name }] ? 1 : [continue]} }]]
    note [format "%-20s %8d %8d" $master $buffers $holding]
}
note [format "%-12s %8s %8s" length chains buffers]
foreach {length number} [lsort -integer -stride 2 -index 0 [count_by [concat {*}[lmap chain $chains { list [llength $chain] 1 }]]]] {
    note [format "%-12d %8d %8d" $length $number [expr {$length * $number}]]
}
note [format "loads %d: %s" [dict size $loads] [join [lmap {class number} [count_by [concat {*}[lmap key [dict keys $loads] { list [dict get $loads $key class] 1 }]]] { string cat "$number $class" }] ", "]]
note "loads with no hold check in any scene $unchecked, on some edge or scene only $part_checked"
set coupled_buffers [tcl::mathop::+ 0 {*}[lmap index [dict keys $coupled] { llength [lindex $chains $index] }]]
note "coupled chains, whose loads lead through logic into another chain or come out of one: [dict size $coupled] with $coupled_buffers buffers"
note ""

# BUFFERS THAT NO ENDPOINT NEEDS
# Labels from the loads below
proc below {name field} {
    set values {}
    foreach key [dict get $::chain_loads [dict get $::chain_of $name]] {
        if {$name in [dict get $::loads $key path]} {
            lappend values [dict get $::loads $key $field]
        }
    }
    join [lsort -unique $values] " + "
}

proc count_table {title pairs} {
    note [format "%-36s %8s %10s" $title buffers removable]
    foreach {label total} [count_by [concat {*}[lmap {name label} $pairs { list $label 1 }]]] {
        set gone [llength [lmap {name other} $pairs { expr {$other eq $label && [dict exists $::removed $name] ? 1 : [continue]} }]]
        note [format "%-36s %8d %10d" $label $total $gone]
    }
}

note "HOLD BUFFERS THAT NO ENDPOINT NEEDS"
note [format "removable %d of %d, with every load at %g ps or more in every scene" \
    [dict size $removed] [dict size $holds] $hold_margin]
note "first order: each load's slack less the arrival difference across the buffers that go, on today's wires"
note [format "coupled chains left whole: %d buffers, of which %d could go if each chain were taken alone" \
    $coupled_buffers [expr {[dict size $alone] - [dict size $removed]}]]
set whole_chains [llength [lmap chain $chains { expr {[llength [removable $chain $removed]] == [llength $chain] ? 1 : [continue]} }]]
set kept_chains [llength [lmap chain $chains { expr {[llength [removable $chain $removed]] ? [continue] : 1} }]]
note "chains that can go whole $whole_chains, in part [expr {[llength $chains] - $whole_chains - $kept_chains}], not at all $kept_chains"
note ""
count_table master [concat {*}[lmap name [dict keys $holds] { list $name [dict get $master_of $name] }]]
note ""

note [format "%-36s %8s %10s  %s" "stage of origin" buffers removable names]
foreach {stage file} $checkpoints {
    set names [lmap name [dict keys $holds] { expr {[dict get $origin $name] eq $stage ? $name : [continue]} }]
    if {![llength $names]} {
        note [format "%-36s %8d %10d" $stage 0 0]
        continue
    }
    set numbers [lsort -integer [lmap name $names { string range $name 4 end }]]
    set gone [llength [lmap name $names { expr {[dict exists $removed $name] ? 1 : [continue]} }]]
    set span [expr {[lindex $numbers end] - [lindex $numbers 0] + 1}]
    note [format "%-36s %8d %10d  hold%d to hold%d%s" $stage [llength $names] $gone [lindex $numbers 0] [lindex $numbers end] \
        [expr {$span == [llength $names] ? "" : ", [expr {$span - [llength $names]}] numbers unused"}]]
}
note ""
count_table unit [concat {*}[lmap name [dict keys $holds] { list $name [below $name unit] }]]
note ""
count_table "load class" [concat {*}[lmap name [dict keys $holds] { list $name [below $name class] }]]
note ""

# Tightest load by mode
note "tightest load in each mode, now and with every removable buffer gone (ps)"
note [format "%-8s %-5s %8s %8s %8s  %s" mode corner design now after load]
foreach mode $timing_modes {
    foreach corner {fast slow} {
        set scene ${mode}_$corner
        set now 1e30
        set after 1e30
        set tightest ""
        dict for {key load} $loads {
            if {[dict exists $load now $scene] && [dict get $load now $scene] < $now} {
                set now [dict get $load now $scene]
            }
            if {[dict exists $load left $scene] && [dict get $load left $scene] < $after} {
                set after [dict get $load left $scene]
                set tightest $key
            }
        }
        if {$tightest eq ""} {
            error "hold census: no load has a hold check in $scene"
        }
        set design [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min]}]
        note [format "%-8s %-5s %8.1f %8.1f %8.1f  %s" $mode $corner $design $now $after $tightest]
    }
}
note ""

# SCAN INPUTS OF THE DELAY LINES
# A delay line's register line[k][b] takes line[k-1][b] on D. Where the scan order runs along the
# line, the same register drives SI too, over a path without logic.
note "CHAINS INTO THE SCAN INPUTS OF THE DELAY LINES"
# Delay line chains
set line_pattern {^(.+_delay)\.line\[(\d+)\]\[(\d+)\]\$}
set line_chains {}
set index 0
foreach chain $chains {
    foreach key [dict get $chain_loads $index] {
        set load [dict get $loads $key]
        set capture [get_full_name [get_cells -of_objects [dict get $load pin]]]
        if {[dict get $load class] ne "register SI" || ![regexp $line_pattern $capture -> line stage bit]} continue
        set driver [dict get $drivers [lindex $chain 0]]
        set launch [dict get $driver name]
        set launch_inst [dict get $driver inst]
        set relation "not a register"
        set skew ""

        # Figures from the fast scene where the load is tightest. The skew is capture minus launch, so
        # that a positive figure takes hold margin away.
        set scene ""
        set worst 1e30
        foreach mode $timing_modes {
            set candidate ${mode}_fast
            if {[dict exists $load now $candidate] && [dict get $load now $candidate] < $worst} {
                set worst [dict get $load now $candidate]
                set scene $candidate
            }
        }
        if {$scene eq ""} {
            error "hold census: $key has no hold check at the fast corner"
        }

        if {$launch_inst ne "" && [[$launch_inst getMaster] isSequential] && ![string match ICG* [dict get $driver master]]} {
            set launch [get_full_name [get_cells -of_objects [dict get $driver pin]]]
            set relation "other register"
            if {[regexp $line_pattern $launch -> launch_line launch_stage launch_bit] && $launch_line eq $line} {
                if {$launch_stage == $stage - 1 && $launch_bit == $bit} {
                    set relation "line predecessor"
                } else {
                    set relation "same line, other register"
                }
            }
            set capture_clock [timer_pin [[dict get $load inst] findITerm CLK]]
            set launch_clock [timer_pin [$launch_inst findITerm CLK]]
            set clocks [get_property $capture_clock clocks]
            if {[llength $clocks] != 1} {
                error "hold census: $capture/CLK has [llength $clocks] clocks"
            }
            set clock [get_property [lindex $clocks 0] name]
            set skew [expr {[clock_arrival $capture_clock $clock $scene] - [clock_arrival $launch_clock $clock $scene]}]
        }
        set eco [llength [lmap name $chain { expr {[dict get $origin $name] eq $eco_stage ? 1 : [continue]} }]]
        lappend line_chains [dict create key $key chain $index buffers [llength $chain] eco $eco launch $launch \
            relation $relation skew $skew scene $scene gone [dict get $load gone] \
            delay [dict get [scene_max [dict get $load whole]] $scene] \
            slack [dict get $load now $scene] without [dict get $load without $scene] \
            least [tcl::mathfunc::min {*}[dict values [dict get $load without]]]]
    }
    incr index
}
if {![llength $line_chains]} {
    error "hold census: no chain ends on the scan input of a delay line"
}
# Counts by driver
set buffers [tcl::mathop::+ {*}[lmap entry $line_chains { dict get $entry buffers }]]
set eco_buffers [tcl::mathop::+ {*}[lmap entry $line_chains { dict get $entry eco }]]
set eco_chains [llength [lmap entry $line_chains { expr {[dict get $entry eco] ? 1 : [continue]} }]]
set gone [tcl::mathop::+ {*}[lmap entry $line_chains { dict get $entry gone }]]
note [format "chains %d with %d buffers, %d removable; %d of the chains hold %d buffers of the stage %s" \
    [llength $line_chains] $buffers $gone $eco_chains $eco_buffers "$eco_stage"]
note [format "%-28s %7s %8s %10s %28s" driver chains buffers removable "skew at FF min/mean/max (ps)"]
foreach relation {"line predecessor" "same line, other register" "other register" "not a register"} {
    set group [lmap entry $line_chains { expr {[dict get $entry relation] eq $relation ? $entry : [continue]} }]
    if {![llength $group]} {
        note [format "%-28s %7d %8d %10d" $relation 0 0 0]
        continue
    }
    set count [tcl::mathop::+ {*}[lmap entry $group { dict get $entry buffers }]]
    set count_gone [tcl::mathop::+ {*}[lmap entry $group { dict get $entry gone }]]
    set skews [lmap entry $group { expr {[dict get $entry skew] eq "" ? [continue] : [dict get $entry skew]} }]
    if {[llength $skews]} {
        set spread [format "%7.1f %7.1f %7.1f" [tcl::mathfunc::min {*}$skews] \
            [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::max {*}$skews]]
    } else {
        set spread "-"
    }
    note [format "%-28s %7d %8d %10d %28s" $relation [llength $group] $count $count_gone $spread]
}
set positive [llength [lmap entry $line_chains { expr {[dict get $entry skew] ne "" && [dict get $entry skew] > 0 ? 1 : [continue]} }]]
note "chains whose capture clock comes later than the launch clock: $positive"

# A chain that falls short of the margin without its buffers owes them to the clock branch where it
# would keep the margin if the two clocks met at once, and to the short scan path otherwise.
set needed [lmap entry $line_chains { expr {[dict get $entry least] < $hold_margin ? $entry : [continue]} }]
set skew_bound [llength [lmap entry $needed {
    expr {[dict get $entry skew] ne "" && [dict get $entry without] + [dict get $entry skew] >= $hold_margin ? 1 : [continue]}
}]]
note "chains short of the margin without their buffers: [llength $needed]; of them, at zero skew\
    [expr {[llength $needed] - $skew_bound}] would still fall short and $skew_bound would keep the margin"
note ""
# Examples by driver
note "examples (ps, in the fast scene named)"
set examples 0
foreach relation {"line predecessor" "same line, other register" "other register" "not a register"} {
    set group [lmap entry $line_chains { expr {[dict get $entry relation] eq $relation ? $entry : [continue]} }]
    if {![llength $group] || $examples == 3} continue
    set group [lsort -real -index 1 [lmap entry $group { list $entry [dict get $entry without] }]]
    set entry [lindex [lsort -integer -decreasing -index 1 [lmap item $group { list [lindex $item 0] [dict get [lindex $item 0] buffers] }]] 0 0]
    set skew [expr {[dict get $entry skew] eq "" ? "-" : [format %.1f [dict get $entry skew]]}]
    note "  [dict get $entry key]"
    note [format "    driver %s (%s), %d buffers, %d removable" [dict get $entry launch] [dict get $entry relation] \
        [dict get $entry buffers] [dict get $entry gone]]
    note [format "    %s: skew %s, chain delay %.1f, slack %.1f, without the chain %.1f" [dict get $entry scene] \
        $skew [dict get $entry delay] [dict get $entry slack] [dict get $entry without]]
    incr examples
}
note ""
note "per chain: [file normalize $table_file]"
note "hold census: done"

# Write both reports
set channel [open $table_file w]
puts $channel [join $table_rows \n]
close $channel
set channel [open $report_file w]
puts $channel [join $report_lines \n]
close $channel
