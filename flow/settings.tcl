# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set site asap7sc7p5t

# FLOORPLAN
set utilization 0.52                  ;# cells after the scan swap plus macros, over the core
set aspect_ratio 1.6                  ;# die width over die height
set core_margin 2.16                  ;# um from die edge to core, eight rows
set west_band_share 0.12              ;# share of the core width west of the circle macros
set macro_halo 2.0                    ;# um
set z_channel 9.72                    ;# um from circle macro to the pin edge of the z macro
set track_pin_span {0.30 0.70}        ;# share of the west edge that holds the track pins
set tap_distance 25                   ;# um between taps in a row
set tap_cell TAPCELL_ASAP7_75t_L

# POWER GRID
set chip_grid_pitch 20.0              ;# um, M8 and M9 straps that the top joins

# PLACEMENT
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set chain_count 8
set scan_cell_pattern {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$}
set scan_buffer BUFx4_ASAP7_75t_L
set scan_fanout 40                    ;# scan enable sinks per buffer

# TIMING
set timing_modes {func shift capture}
set setup_margin 10                   ;# ps kept in hand by repair before routing
set hold_margin 10                    ;# ps, for the difference from sign-off's extraction
set slvt_limit 0.25                   ;# share of standard cells
set slvt_reserve 0.01                 ;# repair stops taking SLVT this close to the limit

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30                 ;# ps
set clock_max_slew 60                 ;# ps

# ROUTING
set routing_adjustment 0.25           ;# share of each signal layer's tracks kept from the global router
set route_setup_margin 5              ;# ps kept in hand by repair on global routes

# FINISH
set fill_cells {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R}  ;# one of each Vt, since fill takes the Vt of its neighbours

# SETTINGS OF ANOTHER BUILD
# A derivative names a file of its own, read last, which changes only what differs from the values above.
if {[info exists ::env(BUILD_SETTINGS)] && $::env(BUILD_SETTINGS) ne ""} {
    source $::env(BUILD_SETTINGS)
}
