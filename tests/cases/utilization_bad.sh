#!/usr/bin/env bash
# ============================================================================
# utilization_bad.sh    Bad inputs for the utilization item
# ============================================================================
# Removes the SRAMs from the floorplan database, and also names a floorplan
# database that does not exist. The utilization item of the floorplan check
# must fail on the first, and the check as a whole on the second.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${FLOW_BUILD:-build/romblon_psf}
work=${CASE_DIR:-build/checks/utilization_bad}
mkdir -p "$work"

cat > "$work/strip.tcl" <<TCL
read_db $build/2_4_power.odb
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    odb::dbInst_destroy \$inst
    incr removed
  }
}
puts "SRAMs removed: \$removed"
write_db $work/no_srams.odb
TCL
openroad -exit -no_init -threads 4 "$work/strip.tcl" > "$work/strip.log" 2>&1 \
  || { echo "utilization_bad: could not build the bad database"; tail -5 "$work/strip.log"; exit 1; }

status=0
for case in no_srams missing; do
  BUILD_DIR=$build FLOORPLAN_DB=$work/$case.odb \
    openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > "$work/$case.log" 2>&1
  code=$?
  verdict=$(grep -m1 -E '^FAIL  (utilization|database)' "$work/$case.log")
  if [ $code -ne 0 ] && [ -n "$verdict" ]; then
    echo "utilization_bad $case: failed as it must ($verdict)"
  else
    echo "utilization_bad $case: the check passed a bad input (exit $code)"
    status=1
  fi
done
exit $status
