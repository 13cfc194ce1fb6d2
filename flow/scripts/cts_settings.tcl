# CLOCK TREE
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer    BUFx24_ASAP7_75t_L
set cts_max_skew       35      ;# ps, at the slow corner
set cts_max_sink_slew  60      ;# ps, at the slow corner

# TREE BUFFER SPREAD
set cts_buffer_padding 4       ;# sites, on each side of a tree buffer

# ROOT CLOCK GATES
# The gates of the lanes, the row merge and the ingest datapath stand on the
# trunk, each at the height of the band it clocks.
set root_gates {
  g_lane_gate\[0\].u_gate.u_icg g_lane_gate\[1\].u_gate.u_icg g_lane_gate\[2\].u_gate.u_icg
  g_lane_gate\[3\].u_gate.u_icg u_row_merge_gate.u_icg u_ingest_gate.u_icg
}
set root_gate_bands {lane0 lane1 lane2 lane3 row row}

# REPAIR AFTER THE TREE
set cts_setup_margin   10.0
set cts_hold_margin    5.0
