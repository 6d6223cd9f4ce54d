source flow/settings.tcl

read_db $::env(BUILD)/scan_swap.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 follow the chip grid pitch and become the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $chip_grid_pitch -offset [expr {$chip_grid_pitch / 4.0}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $chip_grid_pitch -offset [expr {$chip_grid_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Straps on M5 cross the SRAMs' horizontal M4 supply pins and meet the core's M6 straps.
# The grid's halo is half the row halo, so that the core straps still reach the rails beside each SRAM.
define_pdn_grid -name sram -macro -cells {fakeram7_.*} -voltage_domains CORE -grid_over_pg_pins \
    -halo [expr {$macro_halo / 2.0}]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/pdn.odb
write_def $::env(BUILD)/pdn.def
