set core_period 924
set cfg_period 1848
source constraints/clocks.sdc

# MODE
# Functional mode holds the test controls low, which keeps the scan muxes and SRAM isolation out of the paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/resets.sdc
source constraints/track_input.sdc
source constraints/vertex_output.sdc
source constraints/axi.sdc
source constraints/scan.sdc
