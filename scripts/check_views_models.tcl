# ============================================================================
# check_views_models.tcl    Timing models against flat timing
# ============================================================================

# Run from the project root with tclsh. VIEWS_DIR holds the models,
# VIEWS_STAGE_DIR and VIEWS_STAGE name the routed database and its SPEF.
# For each mode and corner the worst setup and hold slack at every port is
# taken twice: flat, on the routed block with the mode's own SDC read
# without the driving cell, as the model was written, and on the model
# alone in a wrapper, with the same port constraints and the mode's global
# derates, as the top reads it. They must agree within the tolerance below.

set design romblon_psf

# Tolerance in ps: half the 10 ps hold uncertainty of every clock, so that a
# model error can take at most half of the hold margin that the top keeps
# at the block's ports.
set tolerance 5.0

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set script   [file normalize [info script]]
set views    [file normalize [env_or VIEWS_DIR build/$design/views]]
set stage    [env_or VIEWS_STAGE 7_eco]
set database [file normalize [env_or VIEWS_STAGE_DIR build/$design]/$stage.odb]
set spef     [file rootname $database].spef
set work     [file normalize [env_or VIEWS_CHECK_DIR build/$design/views_check]]
set modes    [env_or VIEWS_MODES {FUNC_HI FUNC_LO SHIFT CAPTURE}]
set corners  [env_or VIEWS_CORNERS {slow fast}]
set threads  [env_or VIEWS_THREADS 2]
set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Worst setup and hold slack of every signal port, one line each. A port
# named in 'open' reaches no pin and is untimed: OpenSTA gave such a port a
# stale slack in this loop (paddr[0] read -2358 ps on run r08 after other
# ports had been read, and INF when read alone).
proc port_slacks {tag {open {}}} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} {
      continue
    }
    set values {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {$name in $open || ![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack INF
      }
      lappend values $slack
    }
    puts "$tag [list $name] [join $values]"
  }
}

# ============================================================================
# Flat session (openroad)
# ============================================================================

if {[env_or VIEWS_SESSION ""] eq "flat"} {
  set mode   $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set kit [expr {$corner eq "fast" ? "FF" : "SS"}]

  # Clock gates held open pass no rising edge in stock OpenSTA, so the
  # sequential views are read without the condition on the falling arc,
  # as the models were written.
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_${kit}_nldm_211120.lib.gz INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
                        OA_${vt}_${kit}_nldm_211120.lib.gz SIMPLE_${vt}_${kit}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
    set name asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    set text [read_text $platform/lib/NLDM/$name]
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
      error "no clock gate arc mended in $name"
    }
    write_text $work/$mode.$corner.$name $text
    read_liberty $work/$mode.$corner.$name
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1

  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc constraints/$mode.sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  # Ports whose net reaches no instance pin
  set block [ord::get_db_block]
  set open {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend open [$bterm getName]
    }
  }
  puts "OPEN [llength $open] [lsort $open]"
  port_slacks FLAT $open

  # Port constraints for the model: clocks, port delays as numbers, loads,
  # global derates and exceptions between ports and clocks
  write_sdc -no_timestamp $work/flat_${mode}_$corner.sdc
  set text [regsub -all {\\\n} [read_text $work/flat_${mode}_$corner.sdc] { }]
  set kept {}
  foreach line [split $text "\n"] {
    set command [lindex [split $line] 0]
    if {$command ni {create_clock set_clock_uncertainty set_propagated_clock set_clock_groups
                     set_input_delay set_output_delay set_load set_max_delay set_min_delay
                     set_false_path set_multicycle_path set_case_analysis set_timing_derate}} {
      continue
    }
    if {[regexp {get_(pins|cells|lib_cells|nets)} [regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line {}]]} {
      continue
    }
    if {[regexp {^(\S+) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> command delay before pin after]} {
      set edge [expr {[string match "*-clock_fall*" $before] ? "fall" : "rise"}]
      set side [expr {[string match "*-min *" "$before "] ? "min" : "max"}]
      set arrival [get_property [get_pins $pin] arrival_${side}_$edge]
      if {$command eq "set_output_delay"} {
        set arrival [expr {-$arrival}]
      }
      set line [format "%s %.4f %s %s" $command [expr {$delay + $arrival}] $before $after]
    }
    lappend kept $line
  }
  write_text $work/ports_${mode}_$corner.sdc "[join $kept \n]\n"

  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni {VDD VSS}} {
      puts "PORT [list $name] [get_property $port direction]"
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      puts "CLOCK [list [get_full_name $source]]"
    }
  }
  puts "DONE flat"
  exit
}

# ============================================================================
# Model session (sta)
# ============================================================================

if {[env_or VIEWS_SESSION ""] eq "model"} {
  set mode   $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  # The model serves late timing and the early model early timing, as the
  # top reads them.
  read_liberty -max $views/${design}_${mode}_$corner.lib
  read_liberty -min $views/${design}_${mode}_${corner}_early.lib
  read_verilog $work/wrapper_${mode}_$corner.v
  link_design ${design}_wrapper
  read_sdc $work/ports_${mode}_$corner.sdc
  port_slacks MODEL
  puts "DONE model"
  exit
}

# ============================================================================
# Driver (tclsh)
# ============================================================================

file mkdir $work
set open_ports {}
set misses {}
set untimed {}
set rows {}

proc wrapper {ports} {
  global design
  set buses [dict create]
  foreach {name direction} $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set names [lsort [dict keys $buses]]
  set text "module ${design}_wrapper ([join $names {, }]);\n"
  foreach name $names {
    set bits [dict get $buses $name]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    append text "  [dict get $directions $name] $range$name;\n"
  }
  append text "  $design block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);\n"
  append text "endmodule\n"
  return $text
}

proc session {tool mode corner log} {
  global script threads
  set ::env(VIEWS_SESSION) $tool
  set ::env(VIEWS_MODE) $mode
  set ::env(VIEWS_CORNER) $corner
  set start [clock milliseconds]
  if {$tool eq "flat"} {
    set status [catch {exec openroad -exit -no_init -threads $threads $script > $log 2>@1}]
  } else {
    set status [catch {exec sta -no_init -no_splash -exit $script > $log 2>@1}]
  }
  unset ::env(VIEWS_SESSION)
  set text [read_text $log]
  if {$status != 0 || ![regexp -line "^DONE $tool\$" $text]} {
    return [list {} 0]
  }
  return [list $text [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# {port {setup hold}} from one session's lines
proc slacks {text tag} {
  set found [dict create]
  foreach line [regexp -all -inline -line "^$tag .*\$" $text] {
    if {[llength $line] != 4} {
      error "unreadable line '$line'"
    }
    dict set found [lindex $line 1] [lrange $line 2 3]
  }
  return $found
}

foreach mode $modes {
  foreach corner $corners {
    set model $views/${design}_${mode}_$corner.lib
    set early $views/${design}_${mode}_${corner}_early.lib
    set label "$mode $corner"
    if {![file readable $model] || ![file readable $early]} {
      lappend misses "$label: no model $model or early model $early"
      continue
    }

    lassign [session flat $mode $corner $work/flat_${mode}_$corner.log] flat_text flat_time
    if {$flat_text eq ""} {
      lappend misses "$label: the flat session did not finish, see $work/flat_${mode}_$corner.log"
      continue
    }
    if {[regexp -line {^OPEN (\d+) ?(.*)$} $flat_text -> count names] && $count > 0} {
      dict set open_ports $names 1
    }
    set ports {}
    foreach line [regexp -all -inline -line {^PORT .*$} $flat_text] {
      lappend ports [lindex $line 1] [lindex $line 2]
    }
    write_text $work/wrapper_${mode}_$corner.v [wrapper $ports]

    lassign [session model $mode $corner $work/model_${mode}_$corner.log] model_text model_time
    if {$model_text eq ""} {
      lappend misses "$label: the model session did not finish, see $work/model_${mode}_$corner.log"
      continue
    }

    # Clock ports carry the insertion delay in the model, which make
    # clock-latency measures, and no port timing.
    set clock_ports [lmap line [regexp -all -inline -line {^CLOCK .*$} $flat_text] {lindex $line 1}]

    # Ports bound only by set_max_delay -ignore_clock_latency: the model
    # keeps their arcs with the clock latency in, so they are listed apart.
    set bound {}
    foreach line [split [read_text $work/ports_${mode}_$corner.sdc] "\n"] {
      if {[string match "set_max_delay*-ignore_clock_latency*" $line]} {
        foreach {-> names} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
          lappend bound {*}$names
        }
      }
    }

    if {[catch {
      set flat [slacks $flat_text FLAT]
      set abstract [slacks $model_text MODEL]
    } error]} {
      lappend misses "$label: $error"
      continue
    }
    if {[dict size $flat] == 0 || [dict size $flat] != [llength $ports] / 2} {
      lappend misses "$label: [dict size $flat] port slacks for [expr {[llength $ports] / 2}] ports"
      continue
    }

    set compared 0
    set apart 0
    set worst {0.0 0.0}
    set worst_port {- -}
    set label_misses 0
    foreach port [lsort [dict keys $flat]] {
      if {![dict exists $abstract $port]} {
        lappend misses "$label: $port has no slack in the model session"
        incr label_misses
        continue
      }
      if {$port in $clock_ports} {
        continue
      }
      set counted 0
      foreach index {0 1} check {setup hold} {
        set a [lindex [dict get $flat $port] $index]
        set b [lindex [dict get $abstract $port] $index]
        if {$a eq "INF" && $b eq "INF"} {
          continue
        }
        if {$port in $bound && $check eq "setup"} {
          incr apart
          continue
        }
        if {$a eq "INF" || $b eq "INF"} {
          lappend untimed "$label: $port $check slack $a flat, $b in the model"
          incr label_misses
          continue
        }
        set counted 1
        set difference [expr {$b - $a}]
        if {abs($difference) > abs([lindex $worst $index])} {
          lset worst $index $difference
          lset worst_port $index $port
        }
        if {abs($difference) > $tolerance} {
          lappend misses [format "%s: %s %s slack %.2f ps flat, %.2f ps in the model" $label $port $check $a $b]
          incr label_misses
        }
      }
      incr compared $counted
    }
    lappend rows [list $mode $corner $compared $apart {*}$worst {*}$worst_port $label_misses $flat_time $model_time]
  }
}

# ============================================================================
# Report
# ============================================================================

puts "Models    $views"
puts "Flat      $database with $spef"
puts [format "Tolerance %.1f ps on every port's worst setup and hold slack" $tolerance]
foreach names [dict keys $open_ports] {
  puts "Untimed   ports that reach no pin: [join $names]"
}
puts ""
puts [format "%-8s %-6s %8s %6s %9s %9s %-16s %-16s %6s %7s %7s" \
  Mode Corner Compared Apart "Setup" "Hold" "Setup port" "Hold port" Misses "Flat s" "Model s"]
foreach row $rows {
  lassign $row mode corner compared apart setup hold setup_port hold_port count flat_time model_time
  puts [format "%-8s %-6s %8d %6d %+9.2f %+9.2f %-16s %-16s %6d %7.0f %7.0f" \
    $mode $corner $compared $apart $setup $hold $setup_port $hold_port $count $flat_time $model_time]
}
puts ""
puts "Setup and Hold give the largest difference, model less flat, in ps. Apart counts"
puts "setup checks of ports bound only by set_max_delay -ignore_clock_latency, which a"
puts "model holds with the clock latency included and which are not compared. Clock"
puts "ports are not compared either."
puts ""

# Arcs that one side lacks come first, then the arcs out of tolerance
set misses [concat $untimed $misses]
write_text $work/model_misses.txt [join $misses \n]\n
foreach miss [lrange $misses 0 39] {
  puts "MISS $miss"
}
if {[llength $misses] > 40} {
  puts "MISS ... [expr {[llength $misses] - 40}] more, listed in $work/model_misses.txt"
}
if {[llength $misses]} {
  puts "FAIL: [llength $misses] model arcs off flat timing"
  exit 1
}
puts "PASS: every model within $tolerance ps of flat timing at every compared port"
exit 0
