# Port buffer check on a stage's database (CHECK_ODB), as the placement stage runs it
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] place_settings.tcl]
read_db $::env(CHECK_ODB)
check_port_buffers $clock_ports
