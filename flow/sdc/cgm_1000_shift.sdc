set mode shift
set grade 1000

# Test mode on for scan shift
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts, and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

source flow/sdc/cgm.sdc
