# The project's synthesis script, run unchanged, with the operators built as in an earlier run of it.
# LIKE_CHOICES names the choices that the earlier run wrote, and CHOICES_OUT takes this run's own.
rename synthesize base_synthesize
proc synthesize {args} {
    if {[info exists ::env(LIKE_CHOICES)]} {
        lappend args -like $::env(LIKE_CHOICES)
    }
    base_synthesize {*}$args
    if {[info exists ::env(CHOICES_OUT)]} {
        report_choices > $::env(CHOICES_OUT)
    }
}

source tools/synth.tcl
