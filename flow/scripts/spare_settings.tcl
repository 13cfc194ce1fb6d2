# SPARE CELLS
# A cluster of each kind on a square grid: no cell is more than 9.9 um from
# the nearest cluster. ASAP7 has no mux cell, so the AO22 with the cluster's
# inverter builds one. The mix has no flip-flop, because a spare register
# would need a clock leaf, and a leaf added later changes the balanced tree
# that hold rests on.
set spare_prefix          spare
set spare_pitch           14.0    ;# um
set spare_tie             TIELOx1_ASAP7_75t_R
set spare_kinds {
  nand2  NAND2x1_ASAP7_75t_R
  nor2   NOR2x1_ASAP7_75t_R
  aoi21  AOI21x1_ASAP7_75t_R
  ao22   AO22x1_ASAP7_75t_R
  inv    INVx2_ASAP7_75t_R
  buf    BUFx2_ASAP7_75t_R
}
set spare_macro_halo      3.0     ;# um kept clear of the macros by cluster centres
