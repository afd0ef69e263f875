# ============================================================================
# scan_chain_bypass.tcl    One scan flop cut out of the longest chain
# ============================================================================

# Sourced by scripts/scan_netlist.tcl after the chain table is written:
#   scripts/scan_shift.sh build/romblon_psf/3_place.odb tests/cases/scan_chain_bypass.tcl
# The chain still shifts, one flop shorter than the database says, so the
# check must fail on that chain's length and on the flop count.

set longest 0
for {set index 1} {$index < 16} {incr index} {
  if {[llength $scan_chain($index)] > [llength $scan_chain($longest)]} {
    set longest $index
  }
}
set flops $scan_chain($longest)
set middle [expr {[llength $flops] / 2}]
set skipped [lindex $flops $middle]
set next [lindex $flops [expr {$middle + 1}]]

set scan_input [$next findITerm SI]
$scan_input disconnect
$scan_input connect [[$skipped findITerm SI] getNet]
utl::info FLW 911 "Chain $longest: [$skipped getName] bypassed"
