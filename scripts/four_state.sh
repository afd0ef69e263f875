#!/usr/bin/env bash
# ============================================================================
# four_state.sh    Four-state Icarus run of romblon_psf
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
check="FOUR STATE"
source "$root/scripts/common.sh"

# Tools and sources
need_tools iverilog vvp timeout
[ -d "$rtl" ] || fail "no RTL folder $rtl"
rtl=$(cd "$rtl" && pwd)
ls "$rtl"/*.sv > /dev/null 2>&1 || fail "no RTL files in $rtl"

cd "$root"
out=build/checks/four_state
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# Build
icarus_build "$out/build.log" -g2012 -s four_state_tb -o "$out/four_state.vvp" \
  tests/cell_models.sv tests/four_state_tb.sv "$rtl"/*.sv models/fakeregfile_128x64.sv

# Run
run_simulation 600 "$out/run.log" '^FOUR STATE PASS$' vvp -N "$out/four_state.vvp"
exit 0
