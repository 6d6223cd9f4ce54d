read_db $::env(BUILD)/place_repair.odb
set db [ord::get_db]

# EVERY THIRD LVT CELL TO SLVT
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [string match TAPCELL* $name]} continue
    if {[incr index] % 3 == 0} {
        $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
    }
}

write_def $::env(CASE_DEF)
