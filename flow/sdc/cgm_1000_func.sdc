set mode func
set grade 1000

# Functional operation holds scan and MBIST off
set_case_analysis 0 [get_ports test_mode]
# Scan shift off in functional operation
set_case_analysis 0 [get_ports scan_en]

source flow/sdc/cgm.sdc
