#!/usr/bin/env bash
# ============================================================================
# views_model_bad.sh    Timing model with dropped arcs
# ============================================================================
# Writes a copy of the built FUNC_HI model at the slow corner without the
# setup and hold arcs of otn_valid. Passes only if the model check fails on
# the copy with otn_valid untimed in the model, which it does not report
# on the built model.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${FLOW_BUILD:-build/romblon_psf}
stage=${VIEWS_STAGE:-7_eco}
work=${CASE_DIR:-$build/views_check/model_bad}
lib=$build/views/romblon_psf_FUNC_HI_slow.lib
mkdir -p "$work/good" "$work/bad"

if [ ! -f "$lib" ]; then
  echo "views_model_bad: no model $lib"
  exit 1
fi
cp "$lib" "$work/good/"
awk '/^    pin\("otn_valid"\) \{/ {pin = 1}
     pin && /^      timing\(\) \{/ {skip = 1}
     !skip {print}
     skip && /^      \}$/ {skip = 0}
     pin && /^    \}$/ {pin = 0}' "$lib" > "$work/bad/$(basename "$lib")"

check() {
  VIEWS_DIR=$work/$1 VIEWS_STAGE_DIR=$build VIEWS_STAGE=$stage VIEWS_CHECK_DIR=$work/$1 \
    VIEWS_MODES=FUNC_HI VIEWS_CORNERS=slow VIEWS_THREADS=${FLOW_CORES:-2} \
    tclsh scripts/check_views_models.tcl > "$work/$1.log" 2>&1
}

says="otn_valid setup slack .* INF in the model"
check good
if grep -q "$says" "$work/good.log" || ! grep -q "^Mode" "$work/good.log"; then
  echo "views_model_bad: the built model already shows the fault or the check did not run, see $work/good.log"
  exit 1
fi
if check bad; then
  echo "views_model_bad: the check passed the model without otn_valid arcs"
  exit 1
fi
if ! grep -q "$says" "$work/bad.log"; then
  echo "views_model_bad: the check failed without '$says', see $work/bad.log"
  exit 1
fi
echo "views_model_bad: the copy fails: $(grep -m1 "$says" "$work/bad.log")"
exit 0
