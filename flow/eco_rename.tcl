read_db $::env(BUILD)/vtx_limit.odb
set block [ord::get_db_block]

# RENAMES
# Routed registers take the names that synthesis gives them in the patched RTL, so that the equivalence
# proof and sign-off pair them by name. The chain list follows them.
set renames {}
set rename_file [open $::env(BUILD)/vtx_limit_renames.txt]
while {[gets $rename_file line] >= 0} {
    if {![regexp {^(\S+) (\S+)$} $line -> old new]} {
        error "unreadable line in vtx_limit_renames.txt: $line"
    }
    set inst [$block findInst $old]
    if {$inst eq "NULL"} {
        error "no instance $old"
    }
    if {[$block findInst $new] ne "NULL"} {
        error "an instance $new exists already"
    }
    $inst rename $new
    dict set renames $old $new
    puts "renamed $old to $new"
}
close $rename_file
if {[dict size $renames] == 0} {
    error "vtx_limit_renames.txt lists no register"
}

# CHAIN LIST
set chain_path $::env(BUILD)/scan_chains.txt
set chain_file [open $chain_path]
set lines [split [string trimright [read $chain_file] "\n"] "\n"]
close $chain_file
set found 0
set chain_file [open $chain_path w]
foreach line $lines {
    set words {}
    foreach word [split $line " "] {
        if {[dict exists $renames $word]} {
            set word [dict get $renames $word]
            incr found
        }
        lappend words $word
    }
    puts $chain_file [join $words " "]
}
close $chain_file
if {$found != [dict size $renames]} {
    error "$found of [dict size $renames] renamed registers found in the chain list"
}

write_db $::env(BUILD)/vtx_limit.odb
write_def $::env(BUILD)/vtx_limit.def
