set mode mbist
set grade 900

# MBIST runs only under test mode
set_case_analysis 1 [get_ports test_mode]
# Scan shift off while MBIST runs at speed
set_case_analysis 0 [get_ports scan_en]

source flow/sdc/cgm.sdc
