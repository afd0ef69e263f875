# ============================================================================
# check_views_sdc.tcl    Hand-off SDC read on the final netlist
# ============================================================================

# Run from the project root with VIEWS_DIR (the SDC files), VIEWS_NETLIST,
# VIEWS_CHECK_DIR, VIEWS_MODES and VIEWS_CORNERS set. Each file is read in
# an sta session of its own, with the Liberty of its corner.

set design romblon_psf

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set views    [env_or VIEWS_DIR build/$design/views]
set netlist  [env_or VIEWS_NETLIST $views/$design.v]
set work     [file normalize [env_or VIEWS_CHECK_DIR build/$design/views_check]]
set modes    [env_or VIEWS_MODES {FUNC_HI FUNC_LO SHIFT CAPTURE}]
set corners  [env_or VIEWS_CORNERS {slow fast}]
set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7
file mkdir $work

# Kit Liberty of a corner, as the flow reads it
proc corner_libs {corner} {
  global platform
  set kit [expr {$corner eq "fast" ? "FF" : "SS"}]
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                        OA_${vt}_${kit}_nldm_211120.lib.gz SIMPLE_${vt}_${kit}_nldm_211120.lib.gz \
                        SEQ_${vt}_${kit}_nldm_220123.lib] {
      lappend libs $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  lappend libs $platform/lib/NLDM/fakeregfile_128x64.lib
  return $libs
}

set misses {}
set rows {}
if {![file readable $netlist]} {
  lappend misses "no netlist $netlist"
}

foreach mode $modes {
  foreach corner $corners {
    set sdc $views/${design}_${mode}_$corner.sdc
    set name [file tail $sdc]
    if {![file readable $sdc]} {
      lappend misses "$name: missing"
      continue
    }

    # The file must stand alone, so it may source nothing
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set sourced [regexp -all -line {^\s*source\s} $text]
    if {$sourced} {
      lappend misses "$name: sources $sourced other files"
    }

    set script $work/read_${mode}_$corner.tcl
    set log $work/read_${mode}_$corner.log
    set channel [open $script w]
    foreach lib [corner_libs $corner] {
      puts $channel "read_liberty $lib"
    }
    puts $channel "read_verilog [file normalize $netlist]"
    puts $channel "link_design $design"
    puts $channel "puts SDC_BEGIN"
    puts $channel "if {\[catch {read_sdc [file normalize $sdc]} error\]} {"
    puts $channel "  puts \"SDC_ERROR \$error\""
    puts $channel "}"
    puts $channel "puts SDC_END"
    close $channel
    set status [catch {exec sta -no_init -no_splash -exit $script > $log 2>@1}]

    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {\nSDC_BEGIN\n(.*)SDC_END\n} "\n$text" -> reading]} {
      lappend misses "$name: the session did not finish, see $log"
      continue
    }
    set complaints [regexp -all -inline -line {^.*(WARNING|ERROR|Warning|Error|SDC_ERROR).*$} $reading]
    foreach line [lrange $complaints 0 4] {
      lappend misses "$name: $line"
    }
    if {[llength $complaints] > 5} {
      lappend misses "$name: [expr {[llength $complaints] - 5}] more warnings, see $log"
    }
    if {$status != 0 && ![llength $complaints]} {
      lappend misses "$name: sta exited with an error, see $log"
    }
    lappend rows [list $name [llength $complaints]]
  }
}

# ============================================================================
# Report
# ============================================================================

puts "Netlist  $netlist"
puts ""
puts [format "%-34s %8s" SDC Warnings]
foreach row $rows {
  lassign $row name count
  puts [format "%-34s %8d" $name $count]
}
puts ""
foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses]} {
  puts "FAIL: [llength $misses] hand-off SDC problems"
  exit 1
}
puts "PASS: [llength $rows] SDC files read on the final netlist with no warning and no sourced file"
exit 0
