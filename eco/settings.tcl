# ============================================================================
# settings.tcl
# Limits and aims of the B0 timing ECO rounds
# ============================================================================

# ----------------------------------------------------------------------------
# Limits of one round
# ----------------------------------------------------------------------------
# Shares of the placed cells and of their area at the round's start.
set eco_change_limit  0.04
set eco_area_limit    0.01
set eco_slvt_cap      0.28

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The router's timer and sign-off read one path up to 5 ps apart, either
# way, so setup is repaired to 10 ps. Hold is kept at 10 ps at FF, as in
# the A0 flow.
set eco_setup_margin  10
set eco_hold_margin   10
set eco_passes        3

# Moves in their order. A swap keeps the footprint and its wires, a larger
# size can move the cell, and a buffer goes only on a long net.
set eco_moves         {swap size slew buffer}

# Where a small cell drives a long net, with a slew of 130 ps or more at SS,
# the router's timer reads the stage up to 7 ps faster than sign-off. So on
# paths within 10 ps of the margin, a cell whose output slew is over 100 ps
# gets a larger size.
set eco_slew_limit    100
set eco_slew_window   10
set eco_long_net      40.0
set eco_long_net_delay 8.0
set eco_buffer_cell   BUFx4f_ASAP7_75t_SL

# Cells that a round never changes, besides the clock tree and held cells
set eco_fixed_masters {SDF* DFF* ICG* TAPCELL* FILLER* DECAP* TIE*}
