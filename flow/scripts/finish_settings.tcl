# FILL
# Plain fillers only, in every flavour, since a gap takes the filler of its
# neighbours' implant. Decaps carry M1 inside the cell, and placed after
# routing they can break spacing to the router's M1 patches.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
