# TIMING
set setup_margin 13                   ;# ps, so that routing leaves the project's own 10 ps margin
set route_setup_margin 13             ;# ps, on global routes and extracted wires alike
set repair_lvt_first 1                ;# repair at placement in LVT before SLVT is opened

# FLOORPLAN
set east_band_share 0.17              ;# share of the core width east of the lane field, for the merge unit

# SCAN
set keep_scan_enable_tree 1           ;# the tree's buffers stay as repair_design sized them

# SWAPS AND DOWNSIZING
set electrical_guard 1                ;# moves that break a slew, capacitance or fanout limit are taken back
set keep_port_arcs 0                  ;# the recovery pass swaps the port paths too
