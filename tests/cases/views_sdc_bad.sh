#!/usr/bin/env bash
# ============================================================================
# views_sdc_bad.sh    Bad hand-off SDC for the SDC view check
# ============================================================================
# Writes two copies of the built FUNC_HI constraints at the slow corner,
# one that names a port the netlist lacks and one that sources the
# sign-off script again. Passes only if the check passes on the built file
# and fails on each copy.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${FLOW_BUILD:-build/romblon_psf}
work=${CASE_DIR:-$build/views_check/sdc_bad}
sdc=$build/views/romblon_psf_FUNC_HI_slow.sdc
mkdir -p "$work/good" "$work/port" "$work/source"

if [ ! -f "$sdc" ]; then
  echo "views_sdc_bad: no constraints $sdc"
  exit 1
fi
cp "$sdc" "$work/good/"
{ cat "$sdc"; echo "set_input_delay 100 -clock [get_clocks clk_a] [get_ports mb_credit_n]"; } \
  > "$work/port/$(basename "$sdc")"
{ echo "source /opt/signoff/sdc.tcl"; cat "$sdc"; } > "$work/source/$(basename "$sdc")"

check() {
  VIEWS_DIR=$work/$1 VIEWS_NETLIST=$build/views/romblon_psf.v VIEWS_CHECK_DIR=$work/$1 \
    VIEWS_MODES=FUNC_HI VIEWS_CORNERS=slow tclsh scripts/check_views_sdc.tcl > "$work/$1.log" 2>&1
}

if ! check good; then
  echo "views_sdc_bad: the check fails on the built file, see $work/good.log"
  exit 1
fi

declare -A says=([port]="mb_credit_n" [source]="sources 1 other files")
status=0
for bad in port source; do
  if check $bad; then
    echo "views_sdc_bad: the check passed the $bad copy"
    status=1
  elif ! grep -q "${says[$bad]}" "$work/$bad.log"; then
    echo "views_sdc_bad: the $bad copy failed without '${says[$bad]}', see $work/$bad.log"
    status=1
  else
    echo "views_sdc_bad: the $bad copy fails: $(grep -m1 "${says[$bad]}" "$work/$bad.log" | cut -c1-100)"
  fi
done
exit $status
