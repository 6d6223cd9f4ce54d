source flow/settings.tcl

# DESIGN
set design $::env(VT_DESIGN)
if {![file isfile $design]} {
    error "vt mix: no design $design"
}
switch -glob $design {
    *.odb {
        read_db $design
    }
    *.def {
        read_lef $lef_dir/asap7_tech_1x_201209.lef
        foreach vt {L SL R} {
            read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        read_lef $lef_dir/fakeram7_128x64.lef
        read_lef $lef_dir/fakeram7_256x34.lef
        read_def $design
    }
    default {
        error "vt mix: $design is neither a database nor a DEF"
    }
}

# CELLS BY FLAVOUR
# Macros, taps, fill and decaps are left out. The clock gates are counted like any other cell.
set flavours {SL SLVT L LVT R RVT}
set counts {SLVT 0 LVT 0 RVT 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
        error "vt mix: no Vt flavour in cell $name of [$inst getName]"
    }
    dict incr counts [dict get $flavours $suffix]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    error "vt mix: no standard cells in $design"
}

# TABLE
puts [format "%-6s %7s %7s" Vt cells share]
dict for {flavour count} $counts {
    dict set shares $flavour [expr {100.0 * $count / $total}]
    puts [format "%-6s %7d %6.1f%%" $flavour $count [dict get $shares $flavour]]
}
puts [format "%-6s %7d" all $total]

# LIMITS
# The RVT floor applies only after the leakage pass, and is left empty before it.
set failed 0
set slvt_max $::env(VT_SLVT_MAX)
if {[dict get $shares SLVT] > $slvt_max} {
    puts [format "FAIL: SLVT at %.1f%% of cells, above %s%%" [dict get $shares SLVT] $slvt_max]
    set failed 1
}
set rvt_min $::env(VT_RVT_MIN)
if {$rvt_min ne "" && [dict get $shares RVT] < $rvt_min} {
    puts [format "FAIL: RVT at %.1f%% of cells, below %s%%" [dict get $shares RVT] $rvt_min]
    set failed 1
}
if {$failed} {
    error "vt mix: FAIL"
}
puts "vt mix: PASS"
