# ============================================================================
# leakage.tcl    Standard-cell leakage power at SS and TT
# ============================================================================

# Run from the project root:
#   LEAKAGE_DB=build/romblon_psf/7_eco.odb openroad -exit -no_init -threads 2 scripts/leakage.tcl
# LEAKAGE_CORNER=slow or typical runs that corner alone. LEAKAGE_WORK names
# the folder of the corner logs.

set corners {slow typical}
set corner_tag(slow)     SS
set corner_tag(typical)  TT

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {text} {
  puts "LEAKAGE FAIL: $text"
  exit 1
}

set build_dir [env_or BUILD_DIR $project/build/romblon_psf]
set database [file normalize [env_or LEAKAGE_DB $build_dir/7_eco.odb]]

# ============================================================================
# Sessions
# ============================================================================

# Each corner is read in a session of its own, so that every cell links to
# the Liberty view of that corner alone.
if {![info exists ::env(LEAKAGE_CORNER)]} {
  if {![file exists $database]} {
    fail "$database is missing"
  }
  set work [file normalize [env_or LEAKAGE_WORK $project/build/checks/leakage]]
  file mkdir $work

  set rows {}
  set misses {}
  foreach corner $corners {
    set log $work/$corner.log
    set ::env(LEAKAGE_CORNER) $corner
    set ::env(LEAKAGE_DB) $database
    set ::env(LEAKAGE_WORK) $work
    set status [catch {exec openroad -exit -no_init -threads [ord::thread_count] $script >$log 2>@1}]
    set channel [open $log]
    set text [read $channel]
    close $channel

    set lines [regexp -all -inline -line {^LEAKAGE [a-z]+ .*$} $text]
    set line [lindex $lines 0]
    if {$status != 0 || [llength $lines] != 1 || [llength $line] != 6 || [lindex $line 1] ne $corner} {
      set reason [lindex [regexp -inline -line {^LEAKAGE FAIL: .*$} $text] 0]
      lappend misses "$corner: [expr {$reason ne "" ? $reason : "the session did not finish"}], see $log"
      continue
    }
    lassign $line tag row_corner cells standard macros sram
    set readable 1
    foreach value [list $cells $standard $macros $sram] {
      set readable [expr {$readable && [string is double -strict $value]}]
    }
    if {!$readable} {
      lappend misses "$corner: unreadable line '$line' in $log"
      continue
    }
    lappend rows [list $corner $cells $standard $macros $sram]
  }

  # Report
  puts "Database  $database"
  puts ""
  puts [format "%-8s %-6s %8s %16s %7s %12s" Corner Kit Cells "Leakage (mW)" SRAMs "SRAM (mW)"]
  foreach row $rows {
    lassign $row corner cells standard macros sram
    puts [format "%-8s %-6s %8d %16.3f %7d %12.3f" $corner $corner_tag($corner) $cells \
      [expr {1e3 * $standard}] $macros [expr {1e3 * $sram}]]
  }
  puts ""
  if {[llength $misses] > 0} {
    foreach miss $misses {
      puts "MISS $miss"
    }
    fail "[llength $misses] of [llength $corners] corners not measured"
  }
  set text [lmap row $rows {format "%.3f mW at %s" [expr {1e3 * [lindex $row 2]}] $corner_tag([lindex $row 0])}]
  puts "LEAKAGE DONE: standard cells [join $text {, }], SRAM macros apart"
  exit 0
}

# ============================================================================
# One corner
# ============================================================================

set corner $::env(LEAKAGE_CORNER)
if {$corner ni $corners} {
  fail "LEAKAGE_CORNER is '$corner', not one of $corners"
}
set tag $corner_tag($corner)
if {![file exists $database]} {
  fail "$database is missing"
}

source $project/flow/settings.tcl

# Libraries of the corner. The SRAM has a typical view only, read in both
# sessions, and its leakage is reported apart.
set libraries [string map [list _SS_ _${tag}_] $slow_libs]
foreach library $libraries {
  if {![file exists $library]} {
    fail "no $tag library [file tail $library]"
  }
}
# FUNC_HI holds some root and stage gates open by case analysis, and stock
# OpenSTA then passes no rising edge through them, because the condition on
# their falling GCLK arc disables the other arc. The sequential views are
# read with that condition taken off, as sign-off reads them, so that the
# mode file finds its clocks at the registers.
set work [file normalize [env_or LEAKAGE_WORK $project/build/checks/leakage]]
file mkdir $work
source $platform_dir/liberty_suppressions.tcl
foreach library [concat $libraries [list $macro_lib]] {
  if {[string match *_SEQ_* [file tail $library]]} {
    if {[catch {
      set channel [open "|gzip -dcf $library"]
      set text [read $channel]
      close $channel
    } message]} {
      fail "cannot read [file tail $library]: $message"
    }
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
      fail "no clock gate arc mended in [file tail $library]"
    }
    set library $work/$corner.[file rootname [file tail $library]].lib
    set channel [open $library w]
    puts -nonewline $channel $text
    close $channel
  }
  if {[catch {read_liberty $library} message]} {
    fail "cannot read [file tail $library]: $message"
  }
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# FUNC_HI is the power mode of sign-off. Its case analysis holds test_mode
# and scan_en low, which sets the state of the cells whose leakage depends
# on them. No activity is read, so every other state has the default
# probability.
set ::clock_tree_built 1
cd $project
if {[catch {read_sdc constraints/FUNC_HI.sdc} message]} {
  fail "cannot read constraints/FUNC_HI.sdc: $message"
}

# ============================================================================
# Views
# ============================================================================

# Every cell must link to the corner's own view. Taps, fillers and decaps
# have no Liberty view in the kit and draw no leakage in it.
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  }
  if {[info exists view($name)]} {
    continue
  }
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      fail "$name has no Liberty view at $tag"
    }
    set view($name) physical
    continue
  }
  set library [lindex [split [get_full_name [lindex $cells 0]] /] 0]
  if {[$master isBlock]} {
    if {$name ne $macro_master} {
      fail "unexpected macro $name"
    }
  } elseif {![string match *_${tag}_* $library]} {
    fail "$name links to $library, not to a $tag library"
  }
  set view($name) $library
}
if {$macros == 0} {
  fail "$database holds no $macro_master"
}

# ============================================================================
# Leakage
# ============================================================================

set scene [sta::cmd_scene]
set standard 0.0
set sram 0.0
set cells 0
foreach inst [get_cells *] {
  set name [get_property $inst ref_name]
  if {![info exists view($name)]} {
    fail "[get_full_name $inst] ($name) is not in the database's cell list"
  }
  if {$view($name) eq "physical"} {
    incr physical
    continue
  }
  set power [sta::instance_power $inst $scene]
  set leakage [lindex $power 2]
  if {[llength $power] != 4 || ![string is double -strict $leakage]} {
    fail "no leakage for [get_full_name $inst] ($name)"
  }
  if {$name eq $macro_master} {
    set sram [expr {$sram + $leakage}]
  } else {
    set standard [expr {$standard + $leakage}]
    incr cells
  }
}

puts [format "%s: %d standard cells, %.3f mW leakage. %d SRAM macros, %.3f mW leakage (typical view). %d taps, fillers and decaps left out." \
  $tag $cells [expr {1e3 * $standard}] $macros [expr {1e3 * $sram}] $physical]
puts [format "LEAKAGE %s %d %.9e %d %.9e" $corner $cells $standard $macros $sram]
exit 0
