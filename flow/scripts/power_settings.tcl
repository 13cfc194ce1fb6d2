# RAILS AND STRAPS
set rail_width        0.018
set m5_width          0.12
set m5_pitch          5.4
set macro_m5_pitch    1.08
set m6_width          0.288
set m6_pitch          5.4
set m7_width          0.288
set m7_pitch          10.8
set mesh_width        0.48     ;# M8 and M9, under the width that needs wide spacing
set mesh_spacing      0.08
set compare_band      40.0     ;# east of the macro column, heads and select matrices
set west_channel_band 1        ;# the band also covers the ingest channel west of the macros
set trunk_band        10.8     ;# clock trunk up the middle of the core

# EDGE STRAPS
set edge_m5_inset     0.135    ;# VSS M5 centre from the core's west edge
set edge_m7_inset     0.30     ;# VSS M7 centre from the core's west edge
set channel_inset     0.50     ;# VSS M5 and M7 centres west of the macros' halo

# VIA CUT PITCHES
set v6_cut_pitch      0.08
set v7_cut_pitch      0.08
set v8_cut_pitch      0.114

# BUMPS
set bump_pitch        50.0
set bump_first        25.0     ;# first VDD bump from the die origin
set landing_size      16.0
set landing_gap       0.2      ;# other rail's M9 held back from a landing
