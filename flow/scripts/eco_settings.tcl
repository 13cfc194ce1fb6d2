# REPAIR ON THE ROUTED DATABASE
set eco_setup_margin   0.0
# Hold is left 5 ps above zero with ideal input transitions: flat timing of a
# chip reads hold inside a block a few picoseconds worse than the block alone
set eco_hold_margin    5.0
# Hold ends are repaired one by one, each with a buffer ahead of its pin
set eco_hold_buffer    BUFx2_ASAP7_75t_R
set eco_hold_ends_most 20
set eco_hold_rounds    4
