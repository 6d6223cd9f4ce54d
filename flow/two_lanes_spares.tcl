source flow/two_lanes.tcl

# SPARE CELLS
set spare_grid {13 9}                 ;# columns and rows of clusters over the core
set spare_reach 18.0                  ;# um from a register to a cluster centre at the stage, 2 um under the census's bound
set spare_clock_neighbours 16         ;# registers whose clock net a spare flop takes by majority
set spare_cfg_share 0.25              ;# share of those on cfg_clk that gives a spare flop cfg_clk
set spare_masters {
    inv   INVx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
    xor2  XOR2x1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    flop  SDFHx1_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
}
# Inputs on TIEHI; every other spare input is on TIELO.
set spare_tie_high {
    inv {} nand2 {} nor2 {A B} aoi22 {} oai22 {A1 A2 B1 B2} xor2 {} buf {} flop {}
}

# SWAPS AND DOWNSIZING
set keep_port_arcs 1                  ;# the recovery pass leaves the port paths as the leakage pass left them
set port_gate_upsize {trk_ready}      ;# outputs whose gate ahead of the port buffer the pass sizes up
