# ============================================================================
# scan_chain_data.tcl    One scan input fed from its data net
# ============================================================================

# Sourced by scripts/scan_netlist.tcl after the chain table is written:
#   scripts/scan_shift.sh build/romblon_psf/3_place.odb tests/cases/scan_chain_data.tcl
# The flop in the middle of chain 3 takes its scan input from the net on its
# D pin, so the chain carries functional logic instead of the pattern and
# the check must fail on that chain's outputs.

set flops $scan_chain(3)
set flop [lindex $flops [expr {[llength $flops] / 2}]]

set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm D] getNet]
utl::info FLW 912 "Chain 3: [$flop getName] takes SI from D"
