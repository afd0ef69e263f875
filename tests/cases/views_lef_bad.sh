#!/usr/bin/env bash
# ============================================================================
# views_lef_bad.sh    Bad abstracts for the LEF view check
# ============================================================================
# Writes three copies of the built abstract, one with a pin moved to another
# layer, one with the wrong size and one whose obstructions cover the
# notch again. Passes only if the check passes on the built abstract and
# fails on each copy.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${FLOW_BUILD:-build/romblon_psf}
stage=${VIEWS_STAGE:-7_eco}
work=${CASE_DIR:-$build/views_check/lef_bad}
lef=$build/views/romblon_psf.lef
def=$build/$stage.def
mkdir -p "$work"

if [ ! -f "$lef" ] || [ ! -f "$def" ]; then
  echo "views_lef_bad: no abstract $lef or DEF $def"
  exit 1
fi
if ! tclsh scripts/check_views_lef.tcl "$lef" "$def" > "$work/good.log" 2>&1; then
  echo "views_lef_bad: the check fails on the built abstract, see $work/good.log"
  exit 1
fi

# otn_valid from M4 to M6
awk '/^  PIN otn_valid$/ {pin = 1} pin && /LAYER M4 ;/ {sub(/M4/, "M6"); pin = 0} {print}' \
  "$lef" > "$work/layer.lef"
sed -E '0,/^  SIZE /s/^  SIZE ([0-9.]+) BY/  SIZE 1\1 BY/' "$lef" > "$work/size.lef"

# Each layer blocked over the whole bounding box again
tclsh > "$work/notch.lef" <<TCL
set text [read [open $lef]]
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} \$text -> width height
set split [string first "\n  OBS" \$text]
set obstructions [regsub -all {(\n\s*LAYER \S+ ;\n)} [string range \$text \$split end] \
  "\\\\1     RECT  0 0 \$width \$height ;\n"]
puts -nonewline [string range \$text 0 [expr {\$split - 1}]]\$obstructions
TCL

# Each copy must fail on its own fault
declare -A says=([layer]="otn_valid: abstract shapes" [size]="MISS size" [notch]="leaves the outline")

status=0
for bad in layer size notch; do
  if cmp -s "$lef" "$work/$bad.lef"; then
    echo "views_lef_bad: the $bad copy equals the built abstract"
    status=1
  elif tclsh scripts/check_views_lef.tcl "$work/$bad.lef" "$def" > "$work/$bad.log" 2>&1; then
    echo "views_lef_bad: the check passed the $bad copy"
    status=1
  elif ! grep -q "${says[$bad]}" "$work/$bad.log"; then
    echo "views_lef_bad: the $bad copy failed without '${says[$bad]}', see $work/$bad.log"
    status=1
  else
    echo "views_lef_bad: the $bad copy fails: $(grep -m1 "${says[$bad]}" "$work/$bad.log" | cut -c1-100)"
  fi
done
exit $status
