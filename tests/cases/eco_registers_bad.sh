#!/usr/bin/env bash
# ============================================================================
# eco_registers_bad.sh    Bad inputs for the ECO's register comparison
# ============================================================================
# Compares the 1.0 synthesis with itself, which must stop the stage with no
# register changed, and with a copy in which one inverter is a buffer, which
# must list the registers behind it.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${FLOW_BUILD:-build/romblon_psf}
work=${CASE_DIR:-build/checks/eco_registers_bad}
rm -rf "$work"
mkdir -p "$work/same/logs" "$work/inverted/logs"
status=0

# Same netlist
cp "$build/1_synth.v" "$work/same/1_synth.v"
if ECO_START_BUILD=$build BUILD_DIR=$work/same tclsh flow/eco_registers.tcl > "$work/same.log" 2>&1; then
  echo "eco_registers_bad: FAIL, the same netlist passed"
  status=1
elif grep -q "no register changed" "$work/same.log"; then
  echo "eco_registers_bad: the same netlist fails as it must: $(tail -1 "$work/same.log")"
else
  echo "eco_registers_bad: FAIL, the same netlist failed for another reason"
  tail -3 "$work/same.log"
  status=1
fi

# One inverter made a buffer
awk '!done && /^  INVx[0-9]+_ASAP7_75t_[RLS]+ / { sub(/INVx[0-9]+_ASAP7_75t_[RLS]+/, "BUFx2_ASAP7_75t_R"); done = 1 } { print }' \
  "$build/1_synth.v" > "$work/inverted/1_synth.v"
if cmp -s "$build/1_synth.v" "$work/inverted/1_synth.v"; then
  echo "eco_registers_bad: FAIL, no inverter found to change"
  exit 1
fi
if ECO_START_BUILD=$build BUILD_DIR=$work/inverted tclsh flow/eco_registers.tcl > "$work/inverted.log" 2>&1 \
   && [ -s "$work/inverted/eco_registers.txt" ]; then
  echo "eco_registers_bad: the changed inverter is found: $(tail -1 "$work/inverted.log")"
else
  echo "eco_registers_bad: FAIL, the changed inverter was not found"
  tail -3 "$work/inverted.log"
  status=1
fi

[ $status = 0 ] && echo "ECO REGISTERS BAD INPUTS PASS" || echo "ECO REGISTERS BAD INPUTS FAIL"
exit $status
