# TRK_READY IN THE SLOW VIEW'S SESSION
# The session that writes the SS functional view (its constraints without driving cells, the SS SPEF of
# the hand-off), then trk_ready's worst path with the clock expanded and the spread of core_clk's
# latency. The view's clock-to-output figure counts from the shortest clock path, so the two together
# show where the figure moves between builds.
source flow/settings.tcl
set top $::env(TOP)
set handoff $::env(BUILD)/handoff
set work $::env(BUILD)/handoff_work
read_db $::env(BUILD)/leakage.odb
foreach file $::env(LIBERTY) {
    read_liberty $file
}
read_sdc $work/view_func.sdc
read_spef $handoff/${top}_ss.spef
sta::redirect_string_begin
report_checks -to [get_ports trk_ready] -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
set text [sta::redirect_string_end]
puts $text
report_clock_latency -clock core_clk -digits 1

# The register's clock pin and the port, read from the report's lines (slew, delay, time, edge, pin).
if {![regexp -line {^Startpoint: (\S+)} $text -> register]} {
    error "port trace: no path to trk_ready"
}
set clock ""
set arrival ""
foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 5} {
        continue
    }
    set pin [lindex $words end-1]
    if {$clock eq "" && [string first "$register/" $pin] == 0} {
        set clock [lindex $words end-3]
        set edge [lindex $words end-2]
    }
    if {$pin eq "trk_ready" && $arrival eq ""} {
        set arrival [lindex $words end-3]
        set port_edge [lindex $words end-2]
    }
}
if {$clock eq "" || $arrival eq ""} {
    error "port trace: the report names no clock pin of $register or no arrival at trk_ready"
}
puts [format "trk_ready: %s, %s at the port, clock at the register %.1f ps, register to port %.1f ps, arrival %.1f ps" \
    $top [expr {$port_edge eq "^" ? "rise" : "fall"}] $clock [expr {$arrival - $clock}] $arrival]
