# ============================================================================
# 7_eco.tcl    Timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]

read_corner_libraries

# Each round runs in a session of its own, the first on the final database
# and the next on the database and extraction of the one before. A second
# incremental global route in one session fails on the nets that the first
# round routed (RSZ-0074).
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set start [expr {$round == 1 ? "6_final" : "7_eco"}]

read_db $build_dir/$start.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Parasitics of the routed block. ECO_SPEF_DIR can name sign-off's own
# extraction instead (slow.spef and fast.spef there).
if {$round == 1 && [info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  read_spef -corner slow $::env(ECO_SPEF_DIR)/slow.spef
  read_spef -corner fast $::env(ECO_SPEF_DIR)/fast.spef
} else {
  read_spef -corner slow $build_dir/$start.spef
  read_spef -corner fast $build_dir/$start.spef
}

set ::clock_tree_built 1
read_sdc $flow_sdc

# As in repair at global route, the setup paths from test_mode are left out.
set_false_path -setup -from [get_ports test_mode]

set_dont_use $dont_use

# Scan flops are barred from synthesis only. Upsizing one that launches a
# wide select net (the coarse rotator's amount bits drive about 220 loads
# from an SDFHx1) is a repair move from here on.
unset_dont_use {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

set reports $build_dir/reports
file mkdir $reports

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      utl::info FLW 951 [format "%s %s %s: worst %.1f ps, total %.1f ps" $label $check $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }
}

# Pins and places of each signal net, to find the nets that the ECO touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# The router can stop on a pin without an access point (DRT-1231), on a net
# that the ECO did not touch but whose neighbourhood it changed. Routing
# again in the same session left shorts (169 markers in r08), so the round
# starts again in a new session, with that net's wires removed too.
proc route_eco {} {
  global detail_route_last_pass reports block round flow_dir build_dir
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $detail_route_last_pass \
                       -output_drc $reports/7_eco_route_drc.rpt -drc_report_iter_step 5 \
                       -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    utl::info FLW 955 "Router violations after the last pass: [drt::detailed_route_num_drvs]"
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
  if {$attempt >= 4} {
    utl::error FLW 959 "Detailed routing of the ECO stopped on pin access four times"
  }
  set ::env(ECO_ATTEMPT) [expr {$attempt + 1}]
  set ::env(ECO_EXTRA_NETS) [concat [expr {[info exists ::env(ECO_EXTRA_NETS)] ? $::env(ECO_EXTRA_NETS) : ""}] \
                               [$net getName]]
  set log $build_dir/logs/7_eco_round${round}_attempt$::env(ECO_ATTEMPT).log
  utl::warn FLW 958 "No access point on $pin: round $round starts again with [$net getName] routed again, see $log"
  next_session $log
}

# Settings of the next session, which flow/7_eco.sh starts once this one
# has ended
proc next_session {log} {
  global build_dir
  set file [open $build_dir/objects/7_eco_next.sh w]
  foreach name {ECO_ROUND ECO_ATTEMPT ECO_EXTRA_NETS} {
    if {[info exists ::env($name)]} {
      puts $file "export $name='$::env($name)'"
    }
  }
  puts $file "export ECO_LOG='$log'"
  close $file
  exit
}

# Each round's database is saved and then extracted in a session of its
# own, because extraction drops the router's patches from the database it
# runs in, and a later round would route on without them.
set flow_dir [file dirname [file normalize [info script]]]

proc save_and_extract {} {
  global build_dir flow_dir
  save_stage 7_eco
  write_def $build_dir/7_eco.def
  write_verilog $build_dir/7_eco.v
  set ::env(EXTRACT_DB) $build_dir/7_eco.odb
  set ::env(EXTRACT_SPEF) $build_dir/7_eco.spef
  exec openroad -exit -no_init -threads [ord::thread_count] $flow_dir/extract.tcl \
    > $build_dir/logs/7_eco_extract.log 2>@1
  read_spef -corner slow $build_dir/7_eco.spef
  read_spef -corner fast $build_dir/7_eco.spef
}

proc eco_clean {} {
  global eco_hold_floor
  foreach corner {slow fast} {
    foreach side {max min} {
      if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0.0} {
        return 0
      }
    }
  }
  if {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min] < $eco_hold_floor} {
    return 0
  }
  return [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

# The repair counts a routed net as having no wire (EST-0027), so a wide
# net whose far loads see a slew over the limit passes it as met. Such a net
# gets one buffer for each group of nearby loads instead (105 loads at
# 0.33 ns behind one BUFx10 in the first pass on the fixed outline).
proc split_slow_nets {} {
  global block eco_split_loads eco_split_buffer
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] == 1 && [get_property $pin direction] eq "input"} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  set split 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $eco_split_loads} {
      continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {int(ceil(double([llength $loads]) / $eco_split_loads))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set pins {}
      foreach load $group {
        set iterm [lindex $load 2]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      insert_buffer -buffer_cell $eco_split_buffer -load_pins $pins -location [list [um $x] [um $y]] \
        -buffer_name eco_split -net_name eco_split_net
    }
    utl::info FLW 961 "[$net getName]: [llength $loads] loads split over $groups buffers"
    incr split
  }
  return $split
}

# Hold cells placed at the tree stage were sized on estimated wires. One
# whose every path still keeps the recovery margin at the fast corner
# without its delay is taken out, its loads back on its input net. Each
# endpoint loses at most one cell in a pass, so no saving is counted twice.
proc recover_hold_cells {} {
  global block eco_recover_margin
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] > 0} {
      continue
    }
    set in_pin [get_pins $name/A]
    set out_pin [get_pins $name/Y]
    set slack [get_property $out_pin slack_min]
    set delay [expr {min([get_property $out_pin arrival_min_rise] - [get_property $in_pin arrival_min_rise],
                         [get_property $out_pin arrival_min_fall] - [get_property $in_pin arrival_min_fall])}]
    if {![string is double -strict $slack] || ![string is double -strict $delay]} {
      continue
    }
    set left [expr {$slack - max($delay, 0.0)}]
    if {$left >= $eco_recover_margin} {
      lappend candidates [list $name $left]
    }
  }
  set used [dict create]
  set removed 0
  foreach item [lsort -real -decreasing -index 1 $candidates] {
    lassign $item name left
    set endpoints {}
    foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
      lappend endpoints [get_full_name $pin]
    }
    set clash 0
    foreach endpoint $endpoints {
      if {[dict exists $used $endpoint]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      continue
    }
    foreach endpoint $endpoints {
      dict set used $endpoint 1
    }
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    incr removed
  }
  utl::info FLW 965 "Hold cells taken out: $removed of [llength $candidates] with [format %.0f $eco_recover_margin] ps left"
  return $removed
}

# One round: repair on the parasitics read last, legalize the new and
# resized cells, and route the nets that changed.
proc eco_round {round} {
  global block fill_cells eco_setup_margin eco_hold_margin route_rounds
  global detail_route_last_pass reports

  set old_pins [net_pins]
  set old_masters [dict create]
  foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  add_notch_wall_blockages
  global_route -start_incremental
  if {$round == 1} {
    recover_hold_cells
  }
  split_slow_nets
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -verbose
  repair_hold $eco_hold_margin

  # Cells that are neither new nor resized are locked, so that legalizing
  # moves only those and routed wires elsewhere stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_masters $name]
        && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 952 "Round $round: cells locked for legalizing: [llength $locked] of [llength [$block getInsts]]"

  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  remove_notch_wall_blockages
  filler_placement $fill_cells
  global_connect

  # Reroute of the touched nets
  set touched 0
  dict for {name terms} [net_pins] {
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $terms} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  if {[info exists ::env(ECO_EXTRA_NETS)]} {
    foreach name $::env(ECO_EXTRA_NETS) {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  utl::info FLW 953 "Round $round: nets new or changed by the ECO: $touched"

  # The incremental route can end with a few overflowing edges around the
  # nets of removed hold cells (GRT-0116 on the rebuilt 1.3 database), which
  # the detailed router then routes clean. Overflow is allowed here, and a
  # violation left after detailed routing stops the stage instead.
  global_route -end_incremental -congestion_iterations $route_rounds -allow_congestion \
    -congestion_report_file $reports/7_eco_congestion.rpt

  if {$detail_route_last_pass < 0} {
    utl::warn FLW 954 "Development run: detailed routing skipped"
    return
  }
  if {$detail_route_last_pass < 64} {
    utl::warn FLW 956 "Development run: detailed routing stops after pass $detail_route_last_pass"
  }
  route_eco

  # Nets left with a violation are routed again from their guides once.
  if {[drt::detailed_route_num_drvs] > 0} {
    set channel [open $reports/7_eco_route_drc.rpt]
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      lappend names $name
    }
    close $channel
    set rerouted 0
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    utl::info FLW 957 "Round $round: nets routed again after violations: $rerouted"
    route_eco
  }
  if {$detail_route_last_pass >= 64 && [drt::detailed_route_num_drvs] > 0} {
    utl::error FLW 966 "Round $round: [drt::detailed_route_num_drvs] routing violations left"
  }
}

report_slack "Before ECO"

# ============================================================================
# Repair rounds
# ============================================================================

# The repair sees the routed parasitics of existing nets only. A net that it
# buffers counts as having no wire until it is routed and extracted, so a
# slew that it mends can still miss after routing (three pins at 0.35 ns in
# run r05). The next round repairs on the extraction of this one.
eco_round $round
save_and_extract
report_slack "After ECO round $round"
utl::info FLW 960 [format "Round %d: %d slew and %d capacitance violations" $round \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
if {![eco_clean] && $round < $eco_rounds && $detail_route_last_pass >= 0} {
  set ::env(ECO_ROUND) [expr {$round + 1}]
  utl::info FLW 963 "ECO round $::env(ECO_ROUND) follows, see logs/7_eco_round$::env(ECO_ROUND).log"
  next_session $build_dir/logs/7_eco_round$::env(ECO_ROUND).log
}

# ============================================================================
# Reports
# ============================================================================

check_antennas -report_file $reports/7_eco_antennas.txt

report_slack "After ECO"
report_design_area
report_checks -path_delay max -group_path_count 3 -format end > $reports/7_eco_setup.txt
report_checks -path_delay min -group_path_count 3 -format end > $reports/7_eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_drv.txt
