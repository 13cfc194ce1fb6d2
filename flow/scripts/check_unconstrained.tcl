set scripts [file dirname [info script]]
source $scripts/common.tcl
source $scripts/libraries.tcl

read_db $::env(CHECK_ODB)
read_flow_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
file mkdir $build/check
check_unconstrained_endpoints $build/check/unconstrained.rpt
