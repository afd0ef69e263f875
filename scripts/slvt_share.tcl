# ============================================================================
# slvt_share.tcl    SLVT share of the standard cells
# ============================================================================

# Run from the project root:
#   openroad -exit -no_init scripts/slvt_share.tcl
# SLVT_DB names the database read (default: the final database).

set root [file dirname [file dirname [file normalize [info script]]]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/romblon_psf"}]
set database [expr {[info exists ::env(SLVT_DB)] ? $::env(SLVT_DB) : "$build_dir/6_final.odb"}]
set limit_pct 32.0

proc fail {text} {
  puts "SLVT SHARE FAIL: $text"
  exit 1
}

if {![file exists $database]} {
  fail "$database is missing"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# ============================================================================
# Standard cells by threshold
# ============================================================================

# Taps, fillers and decaps (CORE WELLTAP and CORE SPACER in the kit's LEF)
# carry no logic and are left out.
array set count {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    incr count($flavor)
  } else {
    lappend unknown [$master getName]
  }
}

set unknown [lsort -unique $unknown]
if {[llength $unknown] > 0} {
  fail "no threshold known for [llength $unknown] masters: [lrange $unknown 0 4]"
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
if {$cells == 0} {
  fail "$database holds no standard cells"
}

# ============================================================================
# Verdict
# ============================================================================

set share [expr {100.0 * $count(SL) / $cells}]
set text [format "%.1f%% of %d standard cells (LVT %d, RVT %d, SLVT %d), limit %.0f%%, in %s" \
  $share $cells $count(L) $count(R) $count(SL) $limit_pct $database]
if {$share > $limit_pct} {
  fail $text
}
puts "SLVT SHARE PASS: $text"
exit 0
