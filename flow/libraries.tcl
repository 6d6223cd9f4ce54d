foreach file $::env(LIBERTY) {
    read_liberty $file
}

# CELLS KEPT OUT OF REPAIR
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* *_ASAP7_75t_R}

source $platform_dir/setRC.tcl
