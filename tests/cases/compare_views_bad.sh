#!/usr/bin/env bash
# ============================================================================
# compare_views_bad.sh    Bad Liberty views for the release comparison
# ============================================================================
# Run from anywhere: tests/cases/compare_views_bad.sh
# CASE_DIR keeps the copies and logs; without it they go to a temporary
# folder that is removed at the end.
set -uo pipefail
cd "$(dirname "$0")/../.."

release=views/1.1
small=tests/cases/compare_views_small.lib
if [ -n "${CASE_DIR:-}" ]; then
  work=$CASE_DIR
  rm -rf "$work"
  mkdir -p "$work"
else
  work=$(mktemp -d "${TMPDIR:-/tmp}/compare_views_bad.XXXXXX") || exit 1
  trap 'rm -rf "$work"' EXIT
fi
misses=0

for file in "$release"/romblon_psf_FUNC_HI_slow.lib "$small"; do
  if [ ! -f "$file" ]; then
    echo "compare_views_bad: no $file"
    exit 1
  fi
done

# ============================================================================
# Case functions
# ============================================================================

compare() {
  local case=$1
  shift
  python3 scripts/compare_views.py "$@" > "$work/$case.log" 2>&1
}

miss() {
  echo "compare_views_bad $1: $2, see $work/$1.log"
  tail -n 4 "$work/$1.log" | sed 's/^/    /'
  misses=$((misses + 1))
}

expect_fail() {
  local case=$1 message=$2
  shift 2
  compare "$case" "$@"
  local code=$?
  if [ $code -eq 1 ] && grep -q '^COMPARE FAIL' "$work/$case.log" && grep -qF -- "$message" "$work/$case.log"; then
    echo "compare_views_bad $case: failed as it must ($message)"
  else
    miss "$case" "exit $code without COMPARE FAIL and '$message'"
  fi
}

# Folder of links to the release views, with one view left out or edited
release_copy() {
  local case=$1
  mkdir -p "$work/$case"
  for file in "$release"/*.lib; do
    ln -s "$(realpath "$file")" "$work/$case/"
  done
}

edit_view() {
  local case=$1 name=$2 script=$3
  rm "$work/$case/$name"
  sed "$script" "$release/$name" > "$work/$case/$name"
  if cmp -s "$release/$name" "$work/$case/$name"; then
    miss "$case" "the edit left $name unchanged"
    return 1
  fi
}

# The small model as both corners of FUNC_HI, the slow one edited
small_copy() {
  local case=$1 script=$2
  mkdir -p "$work/$case"
  cp "$small" "$work/$case/romblon_psf_FUNC_HI_fast.lib"
  sed "$script" "$small" > "$work/$case/romblon_psf_FUNC_HI_slow.lib"
  if cmp -s "$small" "$work/$case/romblon_psf_FUNC_HI_slow.lib"; then
    miss "$case" "the edit left the small model unchanged"
    return 1
  fi
}

small_case() {
  local case=$1 script=$2 message=$3
  small_copy "$case" "$script" && expect_fail "$case" "$message" "$work/small" "$work/$case" --modes FUNC_HI
}

# ============================================================================
# Release views
# ============================================================================

compare self "$release" "$release" --early
code=$?
if [ $code -eq 0 ] && grep -q '^No port moved by more than 0.5 ps\.$' "$work/self.log" \
    && grep -q '^Compared [1-9][0-9]* setup, hold and delay values in 8 views, 0 of them moved' "$work/self.log"; then
  echo "compare_views_bad self: $release against itself gives no change"
else
  miss self "exit $code, or changes found in $release against itself"
fi

release_copy missing_view
rm "$work/missing_view/romblon_psf_FUNC_LO_fast.lib"
expect_fail missing_view "romblon_psf_FUNC_LO_fast.lib is missing" "$release" "$work/missing_view"

release_copy missing_early
rm "$work/missing_early/romblon_psf_FUNC_HI_slow_early.lib"
expect_fail missing_early "romblon_psf_FUNC_HI_slow_early.lib is missing" "$release" "$work/missing_early"

release_copy related_pin
edit_view related_pin romblon_psf_FUNC_HI_slow.lib \
    '/^    pin("psel") {$/,/^    }$/ s/related_pin : "pclk"/related_pin : "clk_otn"/' \
  && expect_fail related_pin "arc psel hold_rising rise_constraint to clk_otn only in $work/related_pin" \
       "$release" "$work/related_pin"

# A related clock change passes only for a port named with --moved, and
# is then listed
release_copy moved_other
edit_view moved_other romblon_psf_FUNC_HI_slow.lib \
    '/^    pin("psel") {$/,/^    }$/ s/related_pin : "pclk"/related_pin : "clk_otn"/' \
  && expect_fail moved_other "arc psel hold_rising rise_constraint to clk_otn only in $work/moved_other" \
       "$release" "$work/moved_other" --moved scan_in,scan_out

release_copy moved_listed
if edit_view moved_listed romblon_psf_FUNC_HI_slow.lib \
    '/^    pin("psel") {$/,/^    }$/ s/related_pin : "pclk"/related_pin : "clk_otn"/'; then
  compare moved_listed "$release" "$work/moved_listed" --moved psel
  code=$?
  if [ $code -eq 0 ] && grep -Eq '^psel +hold +pclk +clk_otn +1$' "$work/moved_listed.log" \
      && grep -Eq '^psel +setup +pclk +clk_otn +1$' "$work/moved_listed.log"; then
    echo "compare_views_bad moved_listed: the arcs of psel are listed on clk_otn"
  else
    miss moved_listed "exit $code, or the arcs of psel are not listed on clk_otn"
  fi
fi

release_copy pin_removed
edit_view pin_removed romblon_psf_FUNC_HI_fast.lib '/^    pin("pready") {$/,/^    }$/d' \
  && expect_fail pin_removed "pin pready only in $release" "$release" "$work/pin_removed"

release_copy table_text
edit_view table_text romblon_psf_FUNC_LO_slow.lib '0,/^\( *values("[-0-9.]*\),/s//\1 /' \
  && expect_fail table_text "is not a number" "$release" "$work/table_text"

release_copy table_short
edit_view table_short romblon_psf_FUNC_HI_slow.lib '0,/^\( *values(".*\),[-0-9.]*");$/s//\1");/' \
  && expect_fail table_short "values of [6] entries for an index of [7]" "$release" "$work/table_short"

release_copy truncated
edit_view truncated romblon_psf_FUNC_LO_fast.lib '$d' \
  && expect_fail truncated "end of file inside library" "$release" "$work/truncated"

release_copy time_unit
edit_view time_unit romblon_psf_FUNC_HI_slow.lib 's/time_unit *: "1ps"/time_unit : "1ns"/' \
  && expect_fail time_unit "time_unit 1ps in $release, 1ns in $work/time_unit" "$release" "$work/time_unit"

# ============================================================================
# Small model
# ============================================================================

mkdir -p "$work/small"
cp "$small" "$work/small/romblon_psf_FUNC_HI_slow.lib"
cp "$small" "$work/small/romblon_psf_FUNC_HI_fast.lib"

# Known changes: the bits of data_in move by +2 and -3 ps, the hold of
# data_in[1] by 0.3 ps, data_out by +4 ps at the smallest load and +1 ps at
# the largest, and the min insertion delay of pclk by +1 ps.
small_copy changes 's/"240.00000"/"242.00000"/; s/"250.00000"/"247.00000"/; s/"220.00000"/"220.30000"/;
    s/"480.00000,490.00000,500.00000"/"484.00000,490.00000,501.00000"/; s/"320.00000"/"321.00000"/'
compare changes "$work/small" "$work/changes" --modes FUNC_HI
code=$?
if [ $code -eq 0 ] \
    && grep -Eq '^data_in +pclk +setup +-3\.0 +0\.0$' "$work/changes.log" \
    && grep -Eq '^data_out +pclk +clock to output +\+1\.0 +0\.0$' "$work/changes.log" \
    && ! grep -Eq '^data_in .* hold ' "$work/changes.log" \
    && grep -Eq '^FUNC_HI +SS +pclk +rise +320\.0 +321\.0 +\+1\.0 +350\.0 +350\.0 +0\.0$' "$work/changes.log" \
    && grep -q '^Compared 12 setup, hold and delay values in 2 views, 3 of them moved by more than 0.5 ps, in 2 port rows\.' "$work/changes.log"; then
  echo "compare_views_bad changes: the known changes are reported"
else
  miss changes "exit $code, or the known changes are not reported as set"
fi

# Reader
small_case unreadable 's/values("220.00000")/values("220.00000)/' "unreadable text"
small_case unmatched '$a }' "unmatched '}'"
small_case no_name 's/^    is_macro_cell : true;$/&\n    ;/' "';' where a name was expected"
small_case no_colon 's/^    is_macro_cell : true;$/&\n    is_clock_cell true;/' "'true' after is_clock_cell"
small_case no_value 's/direction : output;/direction : ;/' "where the value of direction was expected"
small_case no_semicolon 's/direction : output;/direction : output capacitance : 0.2;/' \
  "'capacitance' after direction where ';' was expected"
small_case arguments 's/capacitive_load_unit (1,fF);/capacitive_load_unit (1 fF);/' \
  "'fF' in the arguments of capacitive_load_unit"
small_case end_of_file '$a library (' "end of file where the arguments of library was expected"

# Library and cell
small_case two_libraries '$a library (extra) {\n}' "2 library groups"
small_case no_time_unit '/time_unit/d' "no time_unit"
small_case unknown_unit 's/"1ps"/"1fs"/' "time_unit 1fs is not read"
small_case template_twice 's/lu_table_template(template_2)/lu_table_template(template_1)/' \
  "unnamed or defined twice"
small_case other_cell 's/cell ("romblon_psf")/cell ("romblon_fec")/' "not one cell romblon_psf"
small_case pin_unnamed 's/pin("data_out")/pin()/' "pin without a name"
small_case pin_twice 's/pin("data_in\[0\]")/pin("data_in[1]")/' "pin data_in[1] defined twice"
small_case timing_outside 's/^    is_macro_cell : true;$/&\n    timing() {\n    }/' "timing group outside a pin"
small_case no_timing '/timing() {/,/^      }$/d' "no timing table"

# Timing groups
small_case attribute_twice '0,/timing_type : rising_edge;/s//&\n        timing_type : rising_edge;/' \
  "timing_type given 2 times"
small_case timing_type '0,/setup_rising/s//nochange_high_high/' "timing_type nochange_high_high is not read"
small_case no_related '0,/related_pin/{/related_pin/d}' "no related_pin"
small_case table_kind 's/rise_transition(/ocv_sigma_rise_transition(/' "ocv_sigma_rise_transition is not read"
small_case arc_twice '0,/setup_rising/s//hold_rising/' "two hold_rising rise_constraint tables"

# Tables
small_case no_template 's/cell_fall(template_2)/cell_fall()/' "no single template name"
small_case template_missing 's/cell_rise(template_1)/cell_rise(template_9)/' "template template_9 is not defined"
small_case index_list 's/index_1("1.44000,  5.76000");/index_1("1.44000", "5.76000");/' "index_1 is not one list"
small_case three_axes 's/^\( *\)index_1("1.44000,  2.88000,  5.76000");$/&\n\1index_2("1.0");\n\1index_3("1.0");/' \
  "tables of three axes are not read"
small_case no_values '/values("15.00000,25.00000,40.00000");/d' "no values"
small_case values_twice 's/^ *values("15.00000,25.00000,40.00000");$/&\n&/' "values given 2 times"
small_case not_finite 's/values("210.00000")/values("inf")/' "'inf' is not a finite number"

# Against the other release
small_case load_unit 's/capacitive_load_unit (1,fF)/capacitive_load_unit (1,pF)/' \
  "capacitive_load_unit 1,fF in $work/small, 1,pF in $work/load_unit"
small_case direction '0,/direction : output;/s//direction : input;/' \
  "pin data_out is output in $work/small, input in $work/direction"
small_case index_values 's/^          index_1("1.44000,  2.88000,  5.76000");/          index_1("1.50000,  2.88000,  5.76000");/' \
  "arc data_out rising_edge cell_rise to pclk has other index values"

# Clock tree paths alone give nothing to compare
mkdir -p "$work/latency"
sed '/pin("data_out")/,$d' "$small" > "$work/latency/romblon_psf_FUNC_HI_slow.lib"
printf '  }\n}\n' >> "$work/latency/romblon_psf_FUNC_HI_slow.lib"
cp "$work/latency/romblon_psf_FUNC_HI_slow.lib" "$work/latency/romblon_psf_FUNC_HI_fast.lib"
expect_fail latency "no setup, hold or delay value compared" "$work/latency" "$work/latency" --modes FUNC_HI

# Arguments
expect_fail no_folder "$work/none is not a folder" "$work/none" "$work/small" --modes FUNC_HI
expect_fail unknown_mode "modes must be taken from" "$work/small" "$work/small" --modes FUNC_XX

if [ $misses -ne 0 ]; then
  echo "compare_views_bad: $misses missed"
  exit 1
fi
echo "compare_views_bad: every case gave the expected result"
