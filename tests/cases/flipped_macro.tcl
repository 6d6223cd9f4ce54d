read_db $::env(BUILD)/place_repair.odb
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_buffer.u_z_b.* [$inst getName]]} {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(BUILD)/flipped_macro.odb
