source flow/settings.tcl

read_db $::env(BUILD)/$::env(STAGE).odb
source flow/libraries.tcl

# Each query of the constraints must find something; an empty match is recorded and fails the check.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command matched_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [matched_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

set mode $::env(MODE)
read_sdc constraints/$mode.sdc
set failures 0
foreach query $unmatched {
    puts "FAIL $mode: no match for $query"
    incr failures
}

with_output_to_variable report {check_setup -verbose}
foreach line [split $report \n] {
    if {[string match {Warning:*} $line]} {
        puts "FAIL $mode: $line"
        incr failures
    }
}

if {$failures} {
    puts "constraints of $mode: $failures failures"
    exit 1
}
puts "constraints of $mode: every query matched and every endpoint is constrained"
