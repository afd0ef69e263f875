# ============================================================================
# settings_eco.tcl    Settings of the ECO on the routed database
# ============================================================================

# Repair margins in ps
set eco_setup_margin 15.0
set eco_hold_margin  10.0

# A hold cell is taken out where its paths keep this hold slack without it
set eco_recover_margin  11.0


# Repair rounds, each routed and extracted before the next. A round is
# repeated while hold at the fast corner stays under this floor in ps,
# which keeps the release hold target of 6.8 ps where routing the new hold
# cells has eaten into the margin.
set eco_rounds      3
set eco_hold_floor  7.0

# Nets over the slew limit with more loads than this get a buffer for each
# group of nearby loads
set eco_split_loads   24
set eco_split_buffer  BUFx6f_ASAP7_75t_L
