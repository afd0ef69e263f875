# ============================================================================
# settings_eco.tcl    Settings of the ECO on the routed database
# ============================================================================

# Repair margins in ps
set eco_setup_margin  5.0
set eco_hold_margin  10.0

# Slew margin of the repair in percent, because the rerouted nets come out
# a little slower than estimated (3 of 126 slew misses stayed in r05b)
set eco_slew_margin  10

# Keep-off of new cells from the notch walls in um
set eco_wall_clearance  1.08
