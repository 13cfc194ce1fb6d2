# GLOBAL ROUTING
set route_adjustment   0.25    ;# share of each signal layer held back for detailed routing
set route_stop_slack   -55.0   ;# ps, worst setup at global route below which the run stops

# REPAIR AT GLOBAL ROUTE
set route_setup_margin 5.0
set route_hold_margin  5.0

# DETAILED ROUTING
set route_iterations   64
