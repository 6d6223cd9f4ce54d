# SLOW AND FAST LIBERTY
# The fast files are read first, so that the slow ones read by the library script take the default
# scene and the dont_use list covers both. The SRAMs have one typical view, which both corners use.
set slow_liberty $::env(LIBERTY)
set fast_liberty [lmap file $slow_liberty { string map {_SS_ _FF_} $file }]
foreach file $fast_liberty {
    if {$file ni $slow_liberty} {
        read_liberty $file
    }
}
source flow/libraries.tcl

# MODES AND CORNERS
# Every mode is timed at both corners, so that repair sees the shift and capture hold paths too.
foreach mode $timing_modes {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $slow_liberty
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty
}
set_mode [lindex $timing_modes 0]
