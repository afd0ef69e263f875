# ============================================================================
# scan_capture_enable.tcl    One scan-enable buffer fed from test_mode
# ============================================================================

# Sourced by scripts/scan_netlist.tcl after the chain table is written:
#   scripts/scan_capture.sh build/romblon_psf/7_eco.odb tests/cases/scan_capture_enable.tcl
# The buffer that drives SE of the middle flop of chain 3 takes its input
# from test_mode, so its flops keep shifting on the capture edge. Shift is
# unchanged, and the capture check must fail on those flops.

set flops $scan_chain(3)
set flop [lindex $flops [expr {[llength $flops] / 2}]]
set enable_net [[$flop findITerm SE] getNet]

set driver ""
foreach iterm [$enable_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
  utl::error FLW 913 "No scan-enable buffer ahead of [$flop getName]"
}

set buffer_input [$driver findITerm A]
$buffer_input disconnect
$buffer_input connect [[$block findBTerm test_mode] getNet]
utl::info FLW 913 "[$driver getName] drives SE of [llength [$enable_net getITerms]] pins from test_mode"
