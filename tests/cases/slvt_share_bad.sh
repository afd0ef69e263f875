#!/usr/bin/env bash
# ============================================================================
# slvt_share_bad.sh    Bad inputs for the SLVT share check
# ============================================================================
# Swaps every RVT cell of the placed database to its SLVT twin, and also
# names a database that does not exist. Passes only if the check fails on
# both.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${FLOW_BUILD:-build/romblon_psf}
work=${CASE_DIR:-build/checks/slvt_share_bad}
mkdir -p "$work"

cat > "$work/swap.tcl" <<TCL
read_db $build/3_place.odb
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[\$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R\$} \$name _ASAP7_75t_SL twin] && [\$db findMaster \$twin] ne "NULL"} {
    \$inst swapMaster [\$db findMaster \$twin]
    incr swapped
  }
}
puts "RVT cells swapped to SLVT: \$swapped"
write_db $work/slvt_heavy.odb
TCL
openroad -exit -no_init -threads 4 "$work/swap.tcl" > "$work/swap.log" 2>&1 \
  || { echo "slvt_share_bad: could not build the bad database"; tail -5 "$work/swap.log"; exit 1; }

status=0
for case in slvt_heavy missing; do
  SLVT_DB=$work/$case.odb openroad -exit -no_init -threads 4 scripts/slvt_share.tcl > "$work/$case.log" 2>&1
  code=$?
  verdict=$(grep -m1 '^SLVT SHARE' "$work/$case.log")
  if [ $code -ne 0 ] && [[ $verdict == "SLVT SHARE FAIL"* ]]; then
    echo "slvt_share_bad $case: failed as it must ($verdict)"
  else
    echo "slvt_share_bad $case: the check passed a bad input (exit $code, $verdict)"
    status=1
  fi
done
exit $status
