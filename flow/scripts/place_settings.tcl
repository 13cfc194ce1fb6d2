# ROUTING LAYERS
set signal_layers      M2-M7
set clock_layers       M4-M7

# GLOBAL PLACEMENT
set place_density      0.62
set place_pad          1       ;# sites each side, room for repair

# SCAN CHAINS
set scan_chains        {clk_core 15 ring_clk 1}   ;# scan_in[0] to [14] core, [15] ring
set scan_strip_height  5.4     ;# serpentine strip for ordering by location
set scan_out_buffer    BUFx2_ASAP7_75t_R
set sync_first_stage   {\.stage1(\$|_|\[|$)}

# PORTS
set port_buffer        BUFx2_ASAP7_75t_R
set clock_ports        {clk_core ring_clk tck}

# REPAIR
set repair_slew_margin 10
set repair_cap_margin  10
set setup_margin       0.0
set hold_margin        0.0
set macro_hold_uncertainty 23.0   ;# ps at the macros' clock pins, the SDC's 8 and 15 more

# CELLS
set dont_use_cells     {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG* DFFHQx4*}
