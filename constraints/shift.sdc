set core_period 10000
set cfg_period 10000
source constraints/clocks.sdc

# MODE
# Scan shift holds test mode and the scan enable high, so only the chains and the ports are timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/resets.sdc
source constraints/scan.sdc
source constraints/test.sdc
