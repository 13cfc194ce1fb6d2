# REPAIR ON THE ROUTED DATABASE
set eco_setup_margin   0.0
set eco_hold_margin    2.0
