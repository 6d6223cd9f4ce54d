source flow/settings.tcl

read_db $::env(BUILD)/pdn.odb
source flow/libraries.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan enable gets its own tree once the chains are stitched, so placement leaves it alone.
set_dont_touch [get_nets scan_en]

# The utilization that placement starts from is kept in the database for the floorplan check.
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
odb::dbDoubleProperty_create $block placement_start_utilization [expr {$used / ([$core dx] * double([$core dy]))}]

# LANE STRIPES
# With more than one lane, each lane is held to a horizontal stripe of its own while the placer runs, lane 0
# to the north. Its broadcast copy stands at the west end of the stripe, just east of the buffer field, and
# its candidate registers at the east end, beside the merge unit's band, so that the lane's pipeline runs
# along the stripe between them. Both groups are released again for legalization and repair.
set anchors {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[regexp {^u_pair_gen\.gen_copy\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
        dict lappend anchors "$lane west" $inst
    } elseif {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.u_score\.candidate} [$inst getName] -> lane]} {
        dict lappend anchors "$lane east" $inst
    }
}
set lane_count [llength [lsort -unique [lmap key [dict keys $anchors] { lindex $key 0 }]]]

# A group of registers stands in a block of rows around (x, y), two cell widths apart in each row.
proc hold_registers {insts x y row_orient} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set count [llength $insts]
    set per_row [expr {int(ceil(sqrt($count / 4.0)))}]
    set first_row [expr {round(($y - [$core yMin]) / double($row_height)) - ($count / $per_row) / 2}]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
        set row_y [expr {[$core yMin] + ($first_row + $index / $per_row) * $row_height}]
        set column [expr {$x + ($index % $per_row) * 2 * [[$inst getMaster] getWidth]}]
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation [expr {($column / $site_width) * $site_width}] $row_y
        $inst setPlacementStatus FIRM
        incr index
    }
}

if {$lane_count > 1} {
    set dbu [$block getDbUnitsPerMicron]
    set row_orient {}
    foreach row [$block getRows] {
        dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set field_west 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set field_west [expr {max($field_west, [[$inst getBBox] xMax])}]
        }
    }
    set field_west [expr {$field_west + round(2 * $macro_halo * $dbu)}]
    set field_east [expr {[$core xMax] - round($east_band_share * [$core dx])}]
    dict for {key insts} $anchors {
        lassign $key lane end
        set y [expr {round([$core yMax] - ($lane + 0.5) * [$core dy] / double($lane_count))}]
        if {$end eq "west"} {
            set x $field_west
        } else {
            set per_row [expr {int(ceil(sqrt([llength $insts] / 4.0)))}]
            set x [expr {$field_east - $per_row * 2 * [[[lindex $insts 0] getMaster] getWidth]}]
        }
        hold_registers $insts $x $y $row_orient
        puts [format "lane %d, %s end: %d registers held at x %.2f, y %.2f um" $lane $end [llength $insts] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

global_placement -timing_driven -density $place_density

if {$lane_count > 1} {
    foreach inst [concat {*}[dict values $anchors]] {
        $inst setPlacementStatus PLACED
    }
}

write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def
