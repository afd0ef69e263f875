#!/usr/bin/env bash
# ============================================================================
# boundaries.sh    Smallest block at the ports for BOUNDARIES 1, 2 and 3
# ============================================================================

# Usage: boundaries.sh [RTL_FOLDER [OUT_FOLDER]]
# Builds tests/boundaries_tb.sv with Icarus once for each BOUNDARIES of the
# specification's range and runs it. Passes when all three runs pass; a
# failure ends in one line 'BOUNDARIES FAIL: runs failed for BOUNDARIES = ...'.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
out=${2:-build/checks/boundaries}
check="BOUNDARIES"
source "$root/scripts/common.sh"

need_tools iverilog vvp timeout
[ -d "$rtl" ] || fail "no RTL folder $rtl"
rtl=$(cd "$rtl" && pwd)
ls "$rtl"/*.sv > /dev/null 2>&1 || fail "no RTL files in $rtl"

cd "$root"
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# Every run goes ahead, so that a failure names each BOUNDARIES that fails
failed=""
for boundaries in 1 2 3; do
  echo "BOUNDARIES = $boundaries"
  (
    icarus_build "$out/build_$boundaries.log" -g2012 -s boundaries_tb -P boundaries_tb.BOUNDARIES=$boundaries \
      -o "$out/boundaries_$boundaries.vvp" \
      tests/cell_models.sv tests/boundaries_tb.sv "$rtl"/*.sv models/fakeregfile_128x64.sv
    run_simulation 300 "$out/run_$boundaries.log" "^BOUNDARIES PASS: BOUNDARIES = $boundaries," \
      vvp -N "$out/boundaries_$boundaries.vvp"
  ) || failed="$failed $boundaries"
done
[ -z "$failed" ] || fail "runs failed for BOUNDARIES =$failed"
echo "BOUNDARIES PASS"
exit 0
