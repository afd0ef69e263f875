# ============================================================================
# power_sources.tcl    Supply feed points where M8 crosses M7
# ============================================================================

# Run from the project root:
#   openroad -exit -no_init scripts/power_sources.tcl
# POWER_DB names the database read (default: the grid stage). The TOML text
# printed goes into the [power] table of the sign-off configuration.

set root [file dirname [file dirname [file normalize [info script]]]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/romblon_psf"}]
set database [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : "$build_dir/2_4_power.odb"}]

# Chip M8 straps of each rail, horizontal, every 25 um. VDD lies half a
# pitch from the south edge and VSS on the whole pitch, so the two rails
# alternate 12.5 um apart.
set m8_pitch  25.0
set m8_phase(VDD)  12.5
set m8_phase(VSS)  25.0

if {![file exists $database]} {
  puts "POWER SOURCES FAIL: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] yMax]) / $microns}]

# ============================================================================
# Crossings of each rail
# ============================================================================

set lines {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "POWER SOURCES FAIL: no net $name"
    exit 1
  }

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 [lsort -unique $straps]]

  set points {}
  for {set y $m8_phase($name)} {$y < $height} {set y [expr {$y + $m8_pitch}]} {
    set y_dbu [expr {round($y * $microns)}]
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$y_dbu >= $y0 && $y_dbu <= $y1} {
        set x [expr {($x0 + $x1) / 2.0 / $microns}]
        lappend points [format {["M7", %.3f, %.1f]} $x $y]
      }
    }
  }
  if {[llength $points] == 0} {
    puts "POWER SOURCES FAIL: no M7 strap of $name under an M8 strap"
    exit 1
  }

  lappend lines "sources.$name = \["
  for {set first 0} {$first < [llength $points]} {incr first 4} {
    lappend lines "  [join [lrange $points $first [expr {$first + 3}]] {, }],"
  }
  lappend lines "\]"
  puts stderr "$name: [llength $straps] M7 straps, [llength $points] feed points"
}

puts [join $lines \n]
