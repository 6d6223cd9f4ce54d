source flow/settings.tcl

read_db $::env(BUILD)/place.odb
source flow/libraries.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ROWS
set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient] [[$row getBBox] xMin] [[$row getBBox] xMax]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# KEEP-OUTS
# Macros with their halos, and the tap cells, which are fixed before placement.
set halos {}
set taps {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc in_halo {box} {
    foreach other $::halos {
        if {[overlaps $box $other]} {
            return 1
        }
    }
    return 0
}

# CLUSTER LAYOUT
# The cells stand in two abutting rows, the flop and the wide gates in the lower one.
set cluster_rows {{flop_0 xor2_0 aoi22_0 oai22_0} {inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 buf_0 tielo_0 tiehi_0}}
proc kind_master {kind} {
    set master [$::db findMaster [dict get $::spare_masters [regsub {_[0-9]+$} $kind {}]]]
    if {$master eq "NULL"} {
        error "no master for spare kind $kind"
    }
    return $master
}
set cluster_width 0
foreach cells $cluster_rows {
    set width 0
    foreach kind $cells {
        incr width [[kind_master $kind] getWidth]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {2 * $row_height}]

# The place of a cluster whose box has its lower left corner at (x, y) on a row, or 0 where it would leave
# the core or meet a halo, a tap or another cluster. Taps and clusters are looked up by row.
set by_row {}
foreach tap $taps {
    dict lappend by_row [lindex $tap 1] $tap
}
proc cluster_fits {x y} {
    set box [list $x $y [expr {$x + $::cluster_width}] [expr {$y + $::cluster_height}]]
    if {$x < [$::core xMin] || $y < [$::core yMin] || [lindex $box 2] > [$::core xMax] || [lindex $box 3] > [$::core yMax]} {
        return 0
    }
    if {[in_halo $box]} {
        return 0
    }
    foreach row_y [list $y [expr {$y + $::row_height}]] {
        if {![dict exists $::by_row $row_y]} continue
        foreach other [dict get $::by_row $row_y] {
            if {[overlaps $box $other]} {
                return 0
            }
        }
    }
    return 1
}

# The nearest free place on the row and site grid to a wanted centre, within 10 um.
proc fit_cluster {x y} {
    set x0 [expr {$x - $::cluster_width / 2}]
    set y0 [expr {$y - $::cluster_height / 2}]
    set row_span [expr {round(ceil(10.0 * $::dbu / $::row_height))}]
    set site_span [expr {round(ceil(10.0 * $::dbu / $::site_width))}]
    set first_row [expr {round(double($y0 - [$::core yMin]) / $::row_height)}]
    set first_site [expr {round(double($x0 - [$::core xMin]) / $::site_width)}]
    set candidates {}
    for {set r [expr {$first_row - $row_span}]} {$r <= $first_row + $row_span} {incr r} {
        set row_y [expr {[$::core yMin] + $r * $::row_height}]
        for {set s [expr {$first_site - $site_span}]} {$s <= $first_site + $site_span} {incr s} {
            set site_x [expr {[$::core xMin] + $s * $::site_width}]
            lappend candidates [list [expr {abs($site_x - $x0) + abs($row_y - $y0)}] $site_x $row_y]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance site_x row_y
        if {[cluster_fits $site_x $row_y]} {
            return [list $site_x $row_y]
        }
    }
    return {}
}

# A wanted centre inside a halo moves to the nearest point just outside it, within the core.
proc off_halo {x y} {
    set box [list [expr {$x - $::cluster_width / 2}] [expr {$y - $::cluster_height / 2}] \
        [expr {$x + $::cluster_width / 2}] [expr {$y + $::cluster_height / 2}]]
    foreach halo $::halos {
        if {![overlaps $box $halo]} continue
        lassign $halo x_min y_min x_max y_max
        set gap $::site_width
        set candidates [list \
            [list [expr {$x_min - $::cluster_width / 2 - $gap}] $y] \
            [list [expr {$x_max + $::cluster_width / 2 + $gap}] $y] \
            [list $x [expr {$y_min - $::cluster_height / 2 - $::row_height}]] \
            [list $x [expr {$y_max + $::cluster_height / 2 + $::row_height}]]]
        set best {}
        set best_distance inf
        foreach candidate $candidates {
            lassign $candidate cx cy
            if {$cx - $::cluster_width / 2 < [$::core xMin] || $cx + $::cluster_width / 2 > [$::core xMax] ||
                $cy - $::cluster_height / 2 < [$::core yMin] || $cy + $::cluster_height / 2 > [$::core yMax]} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            return [off_halo {*}$best]
        }
    }
    list $x $y
}

# REGISTERS
# The flops of the placed design, with the net on their clock pin before the tree is built.
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    lappend registers [list {*}[centre $inst] $clock_net [$inst getName]]
}
puts "registers: [llength $registers]"

# CLUSTERS
proc add_cluster {row column x y} {
    set wanted [off_halo $x $y]
    set place [fit_cluster {*}$wanted]
    if {$place eq ""} {
        error "no room for spare cluster $row $column near [um $x], [um $y] um"
    }
    lassign $place x0 y0
    set box [list $x0 $y0 [expr {$x0 + $::cluster_width}] [expr {$y0 + $::cluster_height}]]
    dict lappend ::by_row $y0 $box
    dict lappend ::by_row [expr {$y0 + $::row_height}] $box
    set centre [list [expr {$x0 + $::cluster_width / 2}] [expr {$y0 + $::cluster_height / 2}]]
    lappend ::clusters [list $row $column {*}$centre [expr {$wanted ne [list $x $y]}]]

    set prefix spare_${row}_${column}
    set low [odb::dbNet_create $::block ${prefix}_tielo]
    set high [odb::dbNet_create $::block ${prefix}_tiehi]
    set row_y $y0
    foreach cells $::cluster_rows {
        set orient [lindex [lsearch -inline -integer -index 0 $::rows $row_y] 1]
        set cell_x $x0
        foreach kind $cells {
            set master [kind_master $kind]
            set inst [odb::dbInst_create $::block $master ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {[string match flop* $kind] && $pin ne "D"} continue
                if {[lsearch -exact [dict get $::spare_tie_high [regsub {_[0-9]+$} $kind {}]] $pin] >= 0} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            }
            switch -glob $kind {
                tielo* { [$inst findITerm L] connect $low }
                tiehi* { [$inst findITerm H] connect $high }
            }
        }
        incr row_y $::row_height
    }
}

set clusters {}
lassign $spare_grid columns grid_rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        add_cluster $row $column $x $y
    }
}
set moved [llength [lmap cluster $clusters { expr {[lindex $cluster 4] ? 1 : [continue]} }]]
puts [format "grid: %d x %d clusters at %.2f x %.2f um pitch, %d moved off macro halos" $columns $grid_rows \
    [um $pitch_x] [um $pitch_y] $moved]

# REACH
# Where a macro pushed clusters aside, a register can be left further than the reach from every cluster.
# A cluster then goes on the nearest halo edge to the worst such register, or beside it if no macro is near.
proc nearest_cluster {x y} {
    set best inf
    foreach cluster $::clusters {
        set best [expr {min($best, abs([lindex $cluster 2] - $x) + abs([lindex $cluster 3] - $y))}]
    }
    return $best
}

proc halo_edge_point {x y} {
    set best [list $x $y]
    set best_distance inf
    foreach halo $::halos {
        lassign $halo x_min y_min x_max y_max
        set px [expr {min(max($x, $x_min), $x_max)}]
        set py [expr {min(max($y, $y_min), $y_max)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    if {$best_distance > $::spare_reach * $::dbu / 2} {
        return [list $x $y]
    }
    return $best
}

set reach [expr {round($spare_reach * $dbu)}]
set distances {}
foreach register $registers {
    lappend distances [nearest_cluster {*}[lrange $register 0 1]]
}
set added 0
set row_added {}
while 1 {
    set worst -1
    set worst_index -1
    set index 0
    foreach distance $distances {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $reach} break
    lassign [lindex $registers $worst_index] x y
    lassign [halo_edge_point $x $y] x y
    set row [expr {min($grid_rows - 1, int(($y - [$core yMin]) / $pitch_y))}]
    dict incr row_added $row
    add_cluster $row [expr {$columns - 1 + [dict get $row_added $row]}] $x $y
    lassign [lrange [lindex $clusters end] 2 3] cx cy
    set distances [lmap register $registers distance $distances {
        expr {min($distance, abs([lindex $register 0] - $cx) + abs([lindex $register 1] - $cy))}
    }]
    incr added
}
puts [format "reach: %d clusters added at macro edges, worst register %.2f um from a cluster centre (stage bound %.1f um)" \
    $added [um [tcl::mathfunc::max {*}$distances]] $spare_reach]

# SPARE FLOP CLOCKS
# Each spare flop takes the clock net that most of the nearest registers share: a lane's gated clock in
# its stripe and ungated core_clk elsewhere, with the nearest as the tie-breaker. The AXI slave's
# registers lie among lane 0's at a third of their density or less, so a majority never names cfg_clk.
# A cluster beside them takes cfg_clk where it clocks a given share of the nearest registers.
set scan_enable [$block findNet scan_en]
$scan_enable setDoNotTouch 0
set clock_counts {}
set clock_sources {}
foreach cluster $clusters {
    lassign $cluster row column x y
    set near [lmap register $registers {
        list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] [lindex $register 2]
    }]
    set near [lrange [lsort -real -index 0 $near] 0 [expr {$spare_clock_neighbours - 1}]]
    set votes {}
    foreach entry $near {
        dict incr votes [lindex $entry 1]
    }
    set clock_net [lindex $near 0 1]
    dict for {net count} $votes {
        if {$count > [dict get $votes $clock_net]} {
            set clock_net $net
        }
    }
    set cfg_clock [[$block findBTerm cfg_clk] getNet]
    if {[dict exists $votes $cfg_clock] && [dict get $votes $cfg_clock] >= $spare_cfg_share * [llength $near]} {
        set clock_net $cfg_clock
    }
    set flop [$block findInst spare_${row}_${column}_flop_0]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    set source [$clock_net getName]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [[$iterm getInst] getName]
        }
    }
    dict set clock_sources $row,$column $source
    dict incr clock_counts $source
}
$scan_enable setDoNotTouch 1
dict for {source count} $clock_counts {
    puts "spare flops clocked from $source: $count"
}

# DONT TOUCH
# The logic and tie cells and their tie nets are kept from here on. The flops stay free until the clock
# tree is built.
set cells 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr cells
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts [format "spares: %d clusters, %d cells" [llength $clusters] $cells]

# PLAN
# The spare census holds the final layout to this list: each cluster's place and its flop's clock, which
# is the clock gate or the port that drives it, and each cell's master.
set plan [open $::env(BUILD)/spare_plan.txt w]
foreach cluster $clusters {
    lassign $cluster row column x y moved
    set kind [expr {$column >= $columns ? "edge" : ($moved ? "moved" : "grid")}]
    puts $plan [format "cluster %d %d %.3f %.3f %s %s" $row $column [um $x] [um $y] $kind [dict get $clock_sources $row,$column]]
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match spare_* [$inst getName]]} {
        puts $plan "cell [$inst getName] [[$inst getMaster] getName]"
    }
}
close $plan

global_connect

write_db $::env(BUILD)/spares.odb
write_def $::env(BUILD)/spares.def
