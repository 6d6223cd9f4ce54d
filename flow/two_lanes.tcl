# TIMING
set setup_margin 13                   ;# ps, so that routing leaves the 10 ps that sign-off needs
set route_setup_margin 13             ;# ps, on global routes and extracted wires alike
set repair_lvt_first 1                ;# repair at placement in LVT before SLVT is opened

# FLOORPLAN
set east_band_share 0.17              ;# share of the core width east of the lane field, for the merge unit
