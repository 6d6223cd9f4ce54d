source flow/settings.tcl
source flow/stage_checks.tcl

read_db $::env(BUILD)/leakage.odb
set ::clock_tree_built 1
source flow/scenes.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# GUARDED MOVE THAT BREAKS THE TREE
# The guard records the masters and violations, then every buffer of the scan-enable tree that drives
# other buffers of the tree goes to BUFx2 in RVT, as in the weakened-tree case. The guard must give back
# the swaps on which a new violation lies until none is left. A weakened buffer that breaks no limit
# once those are back is kept, as a move of repair would be.
set ::electrical_guard [expr {[info exists ::env(GUARD)] ? $::env(GUARD) : 1}]
set start [electrical_guard_start $timing_modes]
set start_violations [electrical_violations $timing_modes]
set before [dict size $start_violations]

set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set moved {}
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            set inner 0
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
                    set inner 1
                }
            }
            if {$inner && [string match BUF* [[$inst getMaster] getName]] && [$inst getMaster] ne $weak} {
                dict set moved $inst [$inst getMaster]
                $inst setDoNotTouch 0
                $inst swapMaster $weak
            }
            lappend next $output
        }
    }
    set nets $next
}
set broken [dict size [electrical_violations $timing_modes]]

electrical_guard_end $start

# RESULT
set weak_left 0
dict for {inst master} $moved {
    if {[$inst getMaster] ne $master} {
        incr weak_left
    }
}
set taken [expr {[dict size $moved] - $weak_left}]
set after [electrical_violations $timing_modes]
set new 0
dict for {pin kinds} $after {
    if {![dict exists $start_violations $pin]} {
        incr new
    }
}
puts "guard case: $before violations before, $broken after [dict size $moved] buffers weakened,\
    $taken weakened buffers given back, [dict size $after] violations after the guard ($new new)"
if {$broken <= $before} {
    error "guard case: the weakened tree broke no limit, so the guard had nothing to take back"
}
if {$new || !$taken} {
    error "guard case: the guard gave back $taken buffers and left $new new violations"
}
