# ============================================================================
# settings_eco.tcl    Settings of the ECO on the routed database
# ============================================================================

# Repair margins in ps
set eco_setup_margin  5.0
set eco_hold_margin  10.0


# Repair rounds, each routed and extracted before the next
set eco_rounds  2
