source flow/settings.tcl

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeram7_256x34.lef
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Flops are counted at the size of their scan twins, which replace them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $scan_cell_pattern [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# The die, not the core, has the aspect ratio, so the core height solves
# aspect * h^2 + 2 * margin * (aspect - 1) * h - area = 0.
set row_height 0.27
set site_width 0.054
set linear [expr {2.0 * $core_margin * ($aspect_ratio - 1.0)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect_ratio * $core_target)) / (2.0 * $aspect_ratio)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# The SRAMs' signal pins on M4 can be reached only on M4 tracks. Bank A hangs from the top of the core
# and bank B, mirrored, stands on its bottom, so one track pattern meets both banks only where the core
# height is twice the pin's distance from the macro's top, modulo the track pitch. The row count moves
# to the nearest such height, and the M4 tracks are laid through the pins once the rows exist.
set sram [$db findMaster fakeram7_128x64]
foreach mterm [$sram getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set pin_box [$mterm getBBox]
        break
    }
}
set pin_from_top [expr {[$sram getHeight] - ([$pin_box yMin] + [$pin_box yMax]) / 2}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set rows [expr {round($core_height / $row_height)}]
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    if {(($rows + $step) * $row_dbu - 2 * $pin_from_top) % $m4_pitch == 0} {
        set rows [expr {$rows + $step}]
        break
    }
}
set core_height [expr {$rows * $row_height}]

# The width follows from the height that the pins fixed, so the die keeps its aspect ratio to the site,
# and the utilization moves a little off its target instead.
set die_height [expr {$core_height + 2.0 * $core_margin}]
set core_width [expr {round(($aspect_ratio * $die_height - 2.0 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternX 0] x_origin x_count x_pitch
set m4_offset [expr {(round($core_margin * $dbu) + $pin_from_top) % $m4_pitch}]
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset [expr {double($x_origin % $x_pitch) / $dbu}] -x_pitch [expr {double($x_pitch) / $dbu}] \
    -y_offset [expr {double($m4_offset) / $dbu}] -y_pitch [expr {double($m4_pitch) / $dbu}]

# MACROS
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Bank A sits against the north edge and bank B is its mirror image against the south edge.
# Both face their pins west, and the z macro stands behind the circle macro across the pin channel.
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set circle_x [expr {$core_left + round($west_band_share * $core_width / $site_width) * $site_width}]
set bank_macros {}
foreach bank {a b} {
    set circle [find_macro "u_buffer.u_circle_$bank.*"]
    set z [find_macro "u_buffer.u_z_$bank.*"]
    set circle_width [microns [[$circle getMaster] getWidth]]
    set circle_height [microns [[$circle getMaster] getHeight]]
    set z_height [microns [[$z getMaster] getHeight]]
    set z_x [expr {$circle_x + $circle_width + $z_channel}]
    if {$bank eq "a"} {
        set orientation R0
        set circle_y [expr {$core_top - $circle_height}]
        set z_y [expr {$core_top - $z_height}]
    } else {
        set orientation MX
        set circle_y $core_bottom
        set z_y $core_bottom
    }
    place_macro -macro_name [$circle getName] -location [list $circle_x $circle_y] -orientation $orientation -exact
    place_macro -macro_name [$z getName] -location [list $z_x $z_y] -orientation $orientation -exact
    lappend bank_macros $circle $z
}

# HALOS
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $bank_macros {
    set box [$macro getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [[$block getCoreArea] xMin])}] \
        [expr {max([$box yMin] - $halo, [[$block getCoreArea] yMin])}] \
        [expr {min([$box xMax] + $halo, [[$block getCoreArea] xMax])}] \
        [expr {min([$box yMax] + $halo, [[$block getCoreArea] yMax])}]
}

# PINS
# The north and south pins keep east of the banks, whose macros block the edge's lower layers.
set bank_east [microns [[[find_macro "u_buffer.u_z_a.*"] getBBox] xMax]]
set free_from [expr {$bank_east + $macro_halo}]
set free_to [expr {$die_width - $core_margin}]
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}
set track_low [expr {[lindex $track_pin_span 0] * $die_height}]
set track_high [expr {[lindex $track_pin_span 1] * $die_height}]
set_io_pin_constraint -pin_names [port_names {trk_*}] -region left:$track_low-$track_high
set_io_pin_constraint -pin_names [port_names {vtx_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {s_axi_* cfg_clk cfg_rst_n}] -region top:$free_from-$free_to
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}] \
    -region bottom:$free_from-$free_to
place_pins -hor_layers M4 -ver_layers M5

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(BUILD)/floorplan.odb
write_def $::env(BUILD)/floorplan.def
