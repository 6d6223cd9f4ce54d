source flow/settings.tcl
source flow/stage_checks.tcl

read_db $::env(BUILD)/leakage.odb
set ::clock_tree_built 1
source flow/scenes.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set before [electrical_violations $timing_modes]

# Every buffer of the scan-enable tree that drives other buffers of the tree goes to BUFx2 in RVT, as
# repair and the leakage pass once left two of them. The flow keeps the tree untouchable, which the case
# lifts. The wires stay as they are, which is enough for the check.
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set count 0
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
            if {$inner && [string match BUF* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 0
                $inst swapMaster $weak
                incr count
            }
            lappend next $output
        }
    }
    set nets $next
}
set after [electrical_violations $timing_modes]
puts "electrical case: [dict size $before] violations as built, [dict size $after] with $count inner buffers of the scan-enable tree weakened"
if {[dict size $after] <= [dict size $before]} {
    error "electrical case: the weakened scan-enable tree was not seen"
}
