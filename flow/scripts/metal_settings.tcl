# SPARE CELLS IN USE
# Release 1.2's clusters, by the kind in each name (spare_COLUMN_ROW_KIND)
set metal_prefix          metal
set metal_spare_pattern   {^spare_\d+_\d+_([a-z0-9]+)$}

# ROUTING OF THE CHANGED NETS
# The new wires stay below the clock layers (M4 to M7), so that the router has
# no reason to open a clock trunk
set metal_signal_layers   M2-M3
# The detailed router takes the whole signal stack. Under M4 it finds no access
# to the macros' pins and stops (DRT-0073), and under M5 it counts every older
# wire above as a violation and routes the block again.
set metal_detail_layers   M2-M7

# REPAIR
# Hold ends under the margin take the nearest free spare buffer ahead of their
# pin, as the released ECO did with new buffers
set metal_hold_margin     5.0     ;# ps, at ss and ff, ideal input transitions
set metal_hold_ends_most  20
set metal_hold_rounds     4

# FREE SPARES NEAR EACH UNIT
# A spare counts for a unit when it lies within this distance of the unit's
# bounding box
set metal_unit_reach      14.0    ;# um
set metal_units {
  ingest     u_ingest.*
  row_merge  u_row_merge.*
  row_seq    u_row_seq.*
  lane_0     {g_family\[0\].u_lane.*}
  lane_1     {g_family\[1\].u_lane.*}
  lane_2     {g_family\[2\].u_lane.*}
  lane_3     {g_family\[3\].u_lane.*}
  resolver_0 {g_family\[0\].u_resolver.*}
  resolver_1 {g_family\[1\].u_resolver.*}
  resolver_2 {g_family\[2\].u_resolver.*}
  resolver_3 {g_family\[3\].u_resolver.*}
  out_0      {g_family\[0\].u_out.*}
  out_1      {g_family\[1\].u_out.*}
  out_2      {g_family\[2\].u_out.*}
  out_3      {g_family\[3\].u_out.*}
  ring       u_ring.*
  tap        u_tap.*
  mbist      u_mbist.*
}
