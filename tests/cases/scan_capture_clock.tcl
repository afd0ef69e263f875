# ============================================================================
# scan_capture_clock.tcl    pclk root scan gate enabled by scan_en
# ============================================================================

# Sourced by scripts/scan_netlist.tcl after the chain table is written:
#   scripts/scan_capture.sh build/romblon_psf/7_eco.odb tests/cases/scan_capture_clock.tcl
# The scan_clk gate of the pclk root takes its enable from scan_en instead
# of test_mode. The root still shifts but gets no capture pulse, so the
# capture check must fail on the clock of every flop of that root.

set gate [$block findInst "u_core_clock.u_pclk_gate_scan.u_icg"]
if {$gate eq "NULL"} {
  utl::error FLW 914 "No scan_clk gate on the pclk root"
}

set enable [$gate findITerm ENA]
$enable disconnect
$enable connect [[$block findBTerm scan_en] getNet]
utl::info FLW 914 "[$gate getName] enabled by scan_en"
