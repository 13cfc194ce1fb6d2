# OUTLINE
# Frozen at RTL freeze, from the synthesized cell area at a starting utilization of 53%
set core_width         152.118 ;# 2,817 sites
set core_height        228.150 ;# 845 rows
set core_margin        1.08    ;# four rows, twenty sites
set max_utilization    0.56    ;# top of the floorplan check's band
set site_name          asap7sc7p5t

# MACROS
set macro_master       fakeregfile_128x64
set macro_halo         2.0
set pair_split_sites   1       ;# between the two halves of a pair
set ingest_channel     16.0    ;# west of the column, halo included
set row_pair_gap       10.0    ;# between the column and a displaced row-index pair
set narrow_channel     10.0    ;# channels under this get a soft blockage

# TAPS
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25.0

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5}
set pin_corner_keepout    2.0

# SCAN
set scan_flop_pattern  {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$}
set scan_clocks        {clk_core ring_clk}
