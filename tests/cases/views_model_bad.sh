#!/usr/bin/env bash
# ============================================================================
# views_model_bad.sh    Timing models with dropped arcs or no early delays
# ============================================================================
# Two bad copies of the built FUNC_HI models at the slow corner:
# - dropped: the model without the setup and hold arcs of otn_valid;
# - late: the early model replaced by the model itself, so that output hold
#   is timed with the latest clock-to-output arrival.
# Passes only if the model check fails on each copy with the fault named,
# which it does not report on the built models.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${FLOW_BUILD:-build/romblon_psf}
stage=${VIEWS_STAGE:-7_eco}
work=${CASE_DIR:-$build/views_check/model_bad}
lib=$build/views/romblon_psf_FUNC_HI_slow.lib
early=$build/views/romblon_psf_FUNC_HI_slow_early.lib
mkdir -p "$work/good" "$work/dropped" "$work/late"

for file in "$lib" "$early"; do
  if [ ! -f "$file" ]; then
    echo "views_model_bad: no model $file"
    exit 1
  fi
done
cp "$lib" "$early" "$work/good/"
cp "$early" "$work/dropped/"
awk '/^    pin\("otn_valid"\) \{/ {pin = 1}
     pin && /^      timing\(\) \{/ {skip = 1}
     !skip {print}
     skip && /^      \}$/ {skip = 0}
     pin && /^    \}$/ {pin = 0}' "$lib" > "$work/dropped/$(basename "$lib")"
cp "$lib" "$work/late/"
sed 's/^library (romblon_psf_FUNC_HI_slow) {/library (romblon_psf_FUNC_HI_slow_early) {/' "$lib" \
  > "$work/late/$(basename "$early")"

check() {
  VIEWS_DIR=$work/$1 VIEWS_STAGE_DIR=$build VIEWS_STAGE=$stage VIEWS_CHECK_DIR=$work/$1 \
    VIEWS_MODES=FUNC_HI VIEWS_CORNERS=slow VIEWS_THREADS=${FLOW_CORES:-2} \
    tclsh scripts/check_views_models.tcl > "$work/$1.log" 2>&1
}

declare -A says=(
  [dropped]="otn_valid setup slack .* INF in the model"
  [late]="mb_data\[[0-9]*\] hold slack .* in the model"
)
check good
for case in dropped late; do
  if grep -q "${says[$case]}" "$work/good.log" || ! grep -q "^Mode" "$work/good.log"; then
    echo "views_model_bad: the built models already show the $case fault or the check did not run, see $work/good.log"
    exit 1
  fi
done
for case in dropped late; do
  if check "$case"; then
    echo "views_model_bad: the check passed the $case models"
    exit 1
  fi
  if ! grep -q "${says[$case]}" "$work/$case.log"; then
    echo "views_model_bad: the check failed the $case models without '${says[$case]}', see $work/$case.log"
    exit 1
  fi
  echo "views_model_bad: the $case copy fails: $(grep -m1 "${says[$case]}" "$work/$case.log")"
done
exit 0
