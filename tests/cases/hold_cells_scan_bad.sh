#!/usr/bin/env bash
# ============================================================================
# hold_cells_scan_bad.sh    Bad inputs for the hold cell check
# ============================================================================
# Run from anywhere:
#   HOLD_DB=build/romblon_psf/7_eco.odb tests/cases/hold_cells_scan_bad.sh
# HOLD_DB names the routed database copied (default: the ECO database) and
# CASE_DIR the work folder.
#
# Adds one hold cell on a scan SI pin to a copy of the database, in a
# second copy one on the D pin of a scan lockup latch put in front of that
# SI pin, and in a third one in front of a scan_out port. In each copy the
# scan class must rise by exactly one with every other class unchanged, the
# new cell must be listed with its shift step, and the check must fail the
# copy at a scan limit that the original meets. A database that does not
# exist must fail too.
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${HOLD_DB:-build/romblon_psf/7_eco.odb}
work=${CASE_DIR:-build/checks/hold_cells_scan_bad}
mkdir -p "$work"
status=0

copies="scan_extra lockup_extra scan_out_extra"

# Copies with the extra cell
for copy in $copies; do
  HOLD_CASE_IN=$database HOLD_CASE_OUT=$work/$copy.odb HOLD_CASE_COPY=$copy \
    openroad -exit -no_init -threads 2 tests/cases/hold_cells_scan_bad.tcl > "$work/insert_$copy.log" 2>&1
  if [ $? -ne 0 ] || [ ! -f "$work/$copy.odb" ]; then
    echo "hold_cells_scan_bad: could not build the bad database $copy"
    tail -5 "$work/insert_$copy.log"
    exit 1
  fi
  echo "hold_cells_scan_bad $copy: $(grep '^Inserted' "$work/insert_$copy.log")"
done

# Counts of one run, in the order ingress, SRAM, scan, other, total
counts() {
  awk '/^ingress ports / {a=$3} /^SRAM inputs / {b=$3} /^scan inputs / {c=$3}
       /^other / {d=$2} /^total / {e=$2}
       END {if (a != "" && b != "" && c != "" && d != "" && e != "") print a, b, c, d, e}' "$1"
}

# Original, limits out of reach
HOLD_DB=$database HOLD_OUT=$work/original HOLD_CELLS_MAX=1000000 HOLD_SCAN_MAX=1000000 \
  openroad -exit -no_init -threads 2 scripts/hold_cells.tcl > "$work/original.log" 2>&1
code=$?
before=$(counts "$work/original.log")
if [ $code -ne 0 ] || [ -z "$before" ]; then
  echo "hold_cells_scan_bad: the original database did not give counts (exit $code)"
  tail -5 "$work/original.log"
  exit 1
fi
read -r ingress sram scan other total <<< "$before"

# Copies, at limits that the original meets exactly. The scan_out copy's
# step must be a chain end.
expected="$ingress $sram $((scan + 1)) $other $((total + 1))"
for copy in $copies; do
  HOLD_DB=$work/$copy.odb HOLD_OUT=$work/$copy HOLD_CELLS_MAX=$((total + 1)) HOLD_SCAN_MAX=$scan \
    openroad -exit -no_init -threads 2 scripts/hold_cells.tcl > "$work/$copy.log" 2>&1
  code=$?
  after=$(counts "$work/$copy.log")
  verdict=$(grep -m1 '^HOLD CELLS' "$work/$copy.log")
  cell=$(sed -n 's/^Inserted \(hold[0-9]*\) .*/\1/p' "$work/insert_$copy.log")
  step=$(awk -v cell="$cell" '$1 == cell {print $2, $3}' "$work/$copy/scan_steps.txt" 2>/dev/null)
  echo "hold_cells_scan_bad $copy: counts before ($before), after (${after:-none}), expected ($expected)"
  echo "hold_cells_scan_bad $copy: $cell listed as ${step:-no step}"
  if [ $copy = scan_out_extra ] && [ "$step" != "chain end" ]; then
    step=""
  fi
  if [ "$after" = "$expected" ] && [ $code -ne 0 ] && [ -n "$step" ] \
     && [[ $verdict == "HOLD CELLS FAIL: $((scan + 1)) scan input hold cells, limit $scan" ]]; then
    echo "hold_cells_scan_bad $copy: failed as it must ($verdict)"
  else
    echo "hold_cells_scan_bad $copy: the check missed the extra scan hold cell (exit $code, $verdict)"
    status=1
  fi
done

# Missing database
HOLD_DB=$work/missing.odb HOLD_OUT=$work/missing \
  openroad -exit -no_init -threads 2 scripts/hold_cells.tcl > "$work/missing.log" 2>&1
code=$?
verdict=$(grep -m1 '^HOLD CELLS' "$work/missing.log")
if [ $code -ne 0 ] && [[ $verdict == "HOLD CELLS FAIL"* ]]; then
  echo "hold_cells_scan_bad missing: failed as it must ($verdict)"
else
  echo "hold_cells_scan_bad missing: the check passed a missing database (exit $code, $verdict)"
  status=1
fi
exit $status
