set scripts [file dirname [info script]]
source $scripts/common.tcl
source $scripts/floorplan_settings.tcl
source $scripts/place_settings.tcl
source $scripts/route_settings.tcl
source $scripts/libraries.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
set_macro_hold_uncertainty $macro_master $macro_hold_uncertainty
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# M8 and M9 carry the power mesh alone
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# GLOBAL ROUTING
# Overflow stops the stage here, because global_route is not allowed congestion.
file mkdir $build/reports
global_route -congestion_report_file $build/reports/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
puts [format "route: global route, setup worst %.1f ps, total negative %.1f ps at ss, hold worst %.1f ps at ff" \
  [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_route_congestion_repaired.rpt

estimate_parasitics -global_routing
set setup_worst [worst_slack -max -corner ss]
puts [format "route: repaired, setup worst %.1f ps, total negative %.1f ps at ss, hold worst %.1f ps at ff" \
  $setup_worst [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $build/reports/5_route_global.rpt
report_design_area
write_db $build/5_route_global.odb

# A run that misses this far at global route will not close in detailed
# routing, so it stops here rather than spend the router's time.
if {$setup_worst < $route_stop_slack} {
  error [format "setup misses by %.1f ps at global route, beyond the %.1f ps that routing may close" \
    $setup_worst $route_stop_slack]
}

# DETAILED ROUTING
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
check_antennas

write_stage 5_route
