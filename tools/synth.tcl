set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set_thread_count $::env(THREADS)
read_liberty {*}$::env(LIBERTY)

# CELL CHOICE
# Only flops with a scan twin are mapped. DFFHQx4 has none and the others lack an SDFH of the same polarity.
# RVT is kept for the leakage pass after closure, and the RTL's clock gate cell is the only one used.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R
# A build may bar further cells through SYNTH_DONT_USE, for example every SLVT cell, so that repair in
# layout decides where SLVT goes.
if {[info exists ::env(SYNTH_DONT_USE)]} {
    set_dont_use $::env(SYNTH_DONT_USE)
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Equal and constant registers stay apart, so that each lane keeps its own broadcast copy and the RTL check pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -effort high -stages $out/stages
report_results
report_cell_usage
write_netlist $out/$::env(TOP).v
