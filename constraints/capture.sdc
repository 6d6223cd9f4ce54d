set core_period 10000
set cfg_period 10000
source constraints/clocks.sdc

# MODE
# Scan capture holds test mode high and the scan enable low, which times the SRAM isolation registers and muxes.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/resets.sdc
source constraints/scan.sdc
source constraints/test.sdc
