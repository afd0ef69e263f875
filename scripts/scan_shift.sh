#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh    Scan shift simulation of a placed or routed netlist
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/romblon_psf/6_final.odb}
edit=${2:-}
out=${SCAN_SHIFT_OUT:-$root/build/checks/scan_shift}
check="SCAN SHIFT"
source "$root/scripts/common.sh"

# ============================================================================
# Tools and inputs
# ============================================================================

need_tools openroad iverilog vvp awk timeout
prepare_scan_run

# ============================================================================
# Netlist and chain table
# ============================================================================

write_scan_netlist

# Scan flop outputs are delayed by 1 ns, so that no flop can take its
# neighbour's new value on the same edge
delay_flop_outputs "$out/netlist.v" 1ns/1ps '^ SDFH' 1 scan_qn_ > "$out/netlist_sim.v" \
  || fail "netlist not prepared"
delayed=$(grep -c '^ assign #1 ' "$out/netlist_sim.v")
flops=$(awk '$1 == "flops" { print $2 }' "$out/chains.txt")
[ "$delayed" -eq "${flops:--1}" ] || fail "$delayed scan flop outputs delayed, ${flops:-no} scan flops in the database"

# ============================================================================
# Simulation
# ============================================================================

icarus_build "$out/build.log" -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
  tests/scan_shift_tb.sv "$out/netlist_sim.v" "${cell_models[@]}" models/fakeregfile_128x64.sv

run_simulation 900 "$out/run.log" '^SCAN SHIFT PASS$' \
  vvp -N "$out/scan_shift.vvp" +table="$out/chains.txt"
exit 0
