# ============================================================================
# hold_cells.tcl    Hold cells of a routed database by class
# ============================================================================

# Run from the project root:
#   openroad -exit -no_init -threads 2 scripts/hold_cells.tcl
# HOLD_DB names the database (default: the ECO database), HOLD_CELLS_MAX
# and HOLD_SCAN_MAX the limits, HOLD_OUT the folder of the cell lists.
# HOLD_SPEF names the parasitics (default: the SPEF beside the database).

set root [file dirname [file dirname [file normalize [info script]]]]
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
  puts "HOLD CELLS FAIL: $text"
  exit 1
}

set build_dir  [env_or BUILD_DIR $root/build/romblon_psf]
set database   [file normalize [env_or HOLD_DB $build_dir/7_eco.odb]]
set out_dir    [file normalize [env_or HOLD_OUT $root/build/checks/hold_cells]]
set cells_max  [env_or HOLD_CELLS_MAX 1450]
set scan_max   [env_or HOLD_SCAN_MAX 50]
set spef       [file normalize [env_or HOLD_SPEF [file rootname $database].spef]]

foreach {name value} [list HOLD_CELLS_MAX $cells_max HOLD_SCAN_MAX $scan_max] {
  if {![string is integer -strict $value] || $value < 0} {
    fail "$name is '$value', not a count"
  }
}
if {![file exists $database]} {
  fail "$database is missing"
}
if {[env_or HOLD_SPEF ""] ne "" && ![file exists $spef]} {
  fail "$spef is missing"
}

# ============================================================================
# Session
# ============================================================================

# The libraries, database and constraints are read as the stages from the
# clock tree on read them, both corners included, because the fast SIMPLE
# views carry arcs that the slow ones lack.
set ::env(BUILD_DIR) $build_dir
set ::env(FLOW_SDC) [env_or FLOW_SDC $root/constraints/flow.sdc]
source $root/flow/load.tcl

if {[catch {read_corner_libraries} message]} {
  fail "cannot read the libraries: $message"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}

# Clock arrivals are shown only with the routed parasitics. Without them
# the tree's wires count as nothing, and the arrival column is left out.
set parasitics [file exists $spef]
if {$parasitics} {
  if {[catch {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  } message]} {
    fail "cannot read $spef: $message"
  }
}

# The flow SDC sources its pieces from the project root.
set ::clock_tree_built 1
cd $root
if {[catch {read_sdc $flow_sdc} message]} {
  fail "cannot read $flow_sdc: $message"
}

# Every logic cell and macro needs a Liberty view, because a cell without
# one cuts the fanout and fanin cones short.
set unread {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER} || [info exists seen([$master getName])]} {
    continue
  }
  set seen([$master getName]) 1
  if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    lappend unread [$master getName]
  }
}
if {[llength $unread] > 0} {
  fail "no Liberty view of [llength $unread] masters: [lrange [lsort $unread] 0 4]"
}

# ============================================================================
# Hold cells
# ============================================================================

# repair_timing -hold names every buffer that it inserts hold<N>, and no
# other step of the flow uses that name. The HB delay cells are barred from
# every repair but hold repair, so one that is not named hold<N> means that
# the name rule no longer finds every hold cell.
set hold_pattern {^hold[0-9]+$}
set holds {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $hold_pattern $name]} {
    lappend holds $inst
  } elseif {[string match HB* [[$inst getMaster] getName]]} {
    lappend strays $name
  }
}
if {[llength $strays] > 0} {
  fail "[llength $strays] HB delay cells are not named hold<N>: [lrange [lsort $strays] 0 4]"
}

# ============================================================================
# Classes
# ============================================================================

set classes {ingress sram scan other}
set title(ingress)  "ingress ports"
set title(sram)     "SRAM inputs"
set title(scan)     "scan inputs"
set title(other)    "other"
set rule(ingress)   "a startpoint is an otn_* input port"
set rule(sram)      "an endpoint is a data, address or enable input of $macro_master"
set rule(scan)      "an endpoint is a scan flop SI pin, the D pin of a scan_lockup_* latch or a scan_out* port"
set rule(other)     "none of the above"
foreach class $classes {
  set count($class) 0
}

proc pin_place {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return [list "" ""]
  }
  return [list [$iterm getInst] [[$iterm getMTerm] getName]]
}

proc is_ingress_start {pin} {
  return [expr {[get_property $pin is_port] && [get_property $pin direction] eq "input"
                && [string match otn_* [get_full_name $pin]]}]
}

proc is_sram_end {pin} {
  global macro_master
  lassign [pin_place $pin] inst terminal
  return [expr {$inst ne "" && [[$inst getMaster] getName] eq $macro_master}]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_lockup_latch {inst} {
  return [expr {[string match scan_lockup_* [$inst getName]]
                && [string match DLL* [[$inst getMaster] getName]]}]
}

proc is_scan_end {pin} {
  if {[get_property $pin is_port]} {
    return [expr {[get_property $pin direction] eq "output"
                  && [string match scan_out* [get_full_name $pin]]}]
  }
  lassign [pin_place $pin] inst terminal
  if {$inst eq ""} {
    return 0
  }
  return [expr {($terminal eq "SI" && [is_scan_flop $inst])
                || ($terminal eq "D" && [is_lockup_latch $inst])}]
}

proc any_of {test pins} {
  foreach pin $pins {
    if {[$test $pin]} {
      return 1
    }
  }
  return 0
}

proc all_of {test pins} {
  set found {}
  foreach pin $pins {
    if {[$test $pin]} {
      lappend found $pin
    }
  }
  return $found
}

# Each cell is followed through its fanout to its endpoints and back
# through its fanin to its startpoints, across every logic cell, and counted
# in the first class that fits.
set rows {}
set unended 0
foreach inst $holds {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getMTerm]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getMTerm]
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    fail "$name ([[$inst getMaster] getName]) is not a buffer"
  }
  if {[catch {
    set ends [get_fanout -from [get_pins $name/[[lindex $outputs 0] getName]] -endpoints_only -flat]
    set starts [get_fanin -to [get_pins $name/[[lindex $inputs 0] getName]] -startpoints_only -flat]
  } message]} {
    fail "cannot trace $name: $message"
  }
  if {[llength $ends] == 0} {
    incr unended
  }

  if {[any_of is_ingress_start $starts]} {
    set class ingress
  } elseif {[any_of is_sram_end $ends]} {
    set class sram
  } elseif {[any_of is_scan_end $ends]} {
    set class scan
    set scan_ends($name) [all_of is_scan_end $ends]
  } else {
    set class other
  }
  incr count($class)
  incr masters([[$inst getMaster] getName])
  lappend rows [list $name $class [[$inst getMaster] getName]]
}

# ============================================================================
# Shift steps
# ============================================================================

set kinds {port leaf group groups roots}
set kind_title(port)    "chain end"
set kind_title(leaf)    "same leaf"
set kind_title(group)   "same group"
set kind_title(groups)  "between groups"
set kind_title(roots)   "between roots"
set kind_rule(port)     "one end is a scan_in* or scan_out* port"
set kind_rule(leaf)     "both clock pins on one clock net"
set kind_rule(group)    "two leaf nets in one group"
set kind_rule(groups)   "two groups below one root"
set kind_rule(roots)    "two clock roots"
foreach kind $kinds {
  set steps($kind) 0
}

proc display_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Buffers, inverters and delay cells
proc is_pass_cell {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}]
}

proc pass_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal])
        || ($direction eq "out" && [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Back from a net through pass cells to a scan_in port, a scan flop output
# or a lockup latch output. The start comes as {label instance}, with no
# instance for a port, and with it the pass cells on the way.
proc shift_start {net} {
  set passed {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "the shift path reaches an unconnected pin"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {![string match scan_in* [$bterm getName]]} {
          error "the shift path starts at the port [$bterm getName]"
        }
        return [list [list [$bterm getName] ""] $passed]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] || [is_lockup_latch $inst]} {
      return [list [list [display_name $inst]/[[$driver getMTerm] getName] $inst] $passed]
    }
    if {![is_pass_cell $inst]} {
      error "[display_name $inst] ([[$inst getMaster] getName]) drives the shift path"
    }
    lappend passed [$inst getName]
    set net [pass_net $inst in]
  }
  error "no scan startpoint within 64 cells"
}

# Forward from a net through pass cells to scan endpoints
proc shift_ends {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list [$bterm getName] ""]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set terminal [[$iterm getMTerm] getName]
        if {($terminal eq "SI" && [is_scan_flop $inst])
            || ($terminal eq "D" && [is_lockup_latch $inst])} {
          lappend found [list [display_name $inst]/$terminal $inst]
        } elseif {[is_pass_cell $inst] && [pass_net $inst out] ne "NULL"} {
          lappend next [pass_net $inst out]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Leaf net, group and root above a clock pin. The walk goes up through pass
# cells; the first clock gate output names the group, and a root OR or a
# clock port ends it. A pin below no gate is grouped by its root.
proc clock_place {inst} {
  global clock_root_patterns
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[display_name $inst] has no clock"
  }
  set leaf [$net getName]
  set group ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$root eq "" && $driver eq "NULL"} {
      error "the clock of [display_name $inst] stops at the undriven net [$net getName]"
    }
    if {$root eq ""} {
      set cell [$driver getInst]
      foreach pattern $clock_root_patterns {
        if {[string match $pattern [$cell getName]]} {
          set root [display_name $cell]
        }
      }
    }
    if {$root ne ""} {
      if {$group eq ""} {
        set group $root
      }
      return [list $leaf $group $root]
    }
    if {[string match ICG* [[$cell getMaster] getName]]} {
      if {$group eq ""} {
        set group [display_name $cell]
      }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_pass_cell $cell]} {
      set net [pass_net $cell in]
    } else {
      error "the clock of [display_name $inst] passes [display_name $cell] ([[$cell getMaster] getName])"
    }
  }
  error "the clock of [display_name $inst] reaches no root within 64 cells"
}

# Kind of a step and the group of each end, a port being its own group
proc step_kind {start end} {
  set places {}
  foreach point [list $start $end] {
    lassign $point name inst
    if {$inst eq ""} {
      lappend places [list "" $name $name]
    } else {
      lappend places [clock_place $inst]
    }
  }
  lassign $places start_place end_place
  lassign $start_place start_leaf start_group start_root
  lassign $end_place end_leaf end_group end_root
  if {[lindex $start 1] eq "" || [lindex $end 1] eq ""} {
    set kind port
  } elseif {$start_leaf eq $end_leaf} {
    set kind leaf
  } elseif {$start_group eq $end_group} {
    set kind group
  } elseif {$start_root eq $end_root} {
    set kind groups
  } else {
    set kind roots
  }
  return [list $kind $start_group $end_group]
}

# A lockup latch at a step end is placed by its own CLK pin. The stitch
# puts that pin on the clock net of one of its neighbours, which is named.
proc latch_neighbour {latch} {
  set clock [[$latch findITerm CLK] getNet]
  set before [lindex [shift_start [[$latch findITerm D] getNet]] 0 1]
  set feeding [expr {$before ne "" && [[$before findITerm CLK] getNet] eq $clock}]
  set fed 0
  foreach point [shift_ends [[$latch findITerm Q] getNet]] {
    set after [lindex $point 1]
    if {$after ne "" && [[$after findITerm CLK] getNet] eq $clock} {
      set fed 1
    }
  }
  if {$feeding && $fed} {
    return "both neighbours"
  } elseif {$feeding} {
    return "the flop that feeds it"
  } elseif {$fed} {
    return "the flop that it feeds"
  }
  return "neither neighbour"
}

# Clock arrival in ps at a clock pin: scan_clk rising at the pin, fast
# corner. The derates part early and late by 5%, so the arrival is taken
# midway between them, as the port budgets take theirs.
proc scan_clock_arrival {inst} {
  set pin [sta::find_pin [$inst getName]/CLK]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set clock [sta::find_clock scan_clk]
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene name mark]
          && $scene eq "fast" && $name eq "scan_clk"} {
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        lappend times($side) [expr {1e12 * ([$path arrival] - [$clock time $edge])}]
      }
    }
    $paths finish
  }
  if {![info exists times(min)] || ![info exists times(max)]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times(min)] + [tcl::mathfunc::max {*}$times(max)]) / 2}]
}

# Each scan hold cell serves the step that ends at its scan endpoint, traced
# back to the scan startpoint through pass cells. The cell must lie on that
# trace, or the step is not the one it delays.
if {$parasitics} {
  sta::find_timing_cmd 1
  set port_arrival [expr {1e12 * [sta::time_ui_sta [mean_clock_arrival scan_clk fast]]}]
}
set step_rows {}
set unclassified {}
set unread {}
set latch_ends {}
foreach row $rows {
  lassign $row name class
  if {$class ne "scan"} {
    continue
  }
  if {[catch {
    if {[llength $scan_ends($name)] != 1} {
      error "it reaches [llength $scan_ends($name)] scan endpoints"
    }
    set pin [lindex $scan_ends($name) 0]
    set end_label [get_full_name $pin]
    if {[get_property $pin is_port]} {
      set end [list $end_label ""]
      set net [[$block findBTerm $end_label] getNet]
    } else {
      set iterm [sta::sta_to_db_pin $pin]
      set end [list $end_label [$iterm getInst]]
      set net [$iterm getNet]
    }
    lassign [shift_start $net] start passed
    if {$name ni $passed} {
      error "it is not on the shift path from [lindex $start 0] to $end_label"
    }
    lassign [step_kind $start $end] kind start_group end_group
    set notes {}
    foreach point [list $start $end] {
      set inst [lindex $point 1]
      if {$inst ne "" && [is_lockup_latch $inst]} {
        set neighbour [latch_neighbour $inst]
        lappend latch_ends $neighbour
        lappend notes "[display_name $inst] on the clock of $neighbour"
      }
    }
  } message]} {
    lappend unclassified "$name: $message"
    continue
  }

  set skew ""
  if {$parasitics} {
    set times {}
    foreach point [list $start $end] {
      set inst [lindex $point 1]
      set time [expr {$inst eq "" ? $port_arrival : [scan_clock_arrival $inst]}]
      if {$time eq ""} {
        lappend unread "$name at [lindex $point 0]"
      }
      lappend times $time
    }
    if {[lsearch -exact $times ""] < 0} {
      set skew [expr {[lindex $times 1] - [lindex $times 0]}]
      if {![info exists worst($kind)] || $skew > $worst($kind)} {
        set worst($kind) $skew
      }
    }
  }
  incr steps($kind)
  lappend step_rows [list $name $kind_title($kind) $skew [lindex $start 0] [lindex $end 0] \
                          $start_group $end_group [join $notes "; "]]
}

# ============================================================================
# Cell list
# ============================================================================

file mkdir $out_dir
set list_file $out_dir/hold_cells.txt
set channel [open $list_file w]
puts $channel "# Generated by scripts/hold_cells.tcl from $database"
puts $channel [format "# %-14s %-8s %s" Cell Class Master]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $channel [format "%-16s %-8s %s" {*}$row]
}
close $channel

# Scan hold cells with their steps, in columns as wide as the longest name
set step_file $out_dir/scan_steps.txt
set heads {Cell Step Skew Start End "Start group" "End group" Latches}
set widths [lmap head $heads {string length $head}]
set step_lines {}
foreach row $step_rows {
  set row [lreplace $row 2 2 [expr {[lindex $row 2] eq "" ? "-" : [format %.1f [lindex $row 2]]}]]
  lappend step_lines $row
  set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
}
set layout "%-[lindex $widths 0]s  %-[lindex $widths 1]s  %[lindex $widths 2]s"
foreach width [lrange $widths 3 end-1] {
  append layout "  %-${width}s"
}
append layout "  %s"
set channel [open $step_file w]
puts $channel "# Generated by scripts/hold_cells.tcl from $database"
puts $channel "# Skew is the scan_clk arrival at the end minus that at the start in ps, - without parasitics"
puts $channel "# [format $layout {*}$heads]"
foreach kind $kinds {
  foreach row [lsort -dictionary -index 0 $step_lines] {
    if {[lindex $row 1] eq $kind_title($kind)} {
      puts $channel "  [string trimright [format $layout {*}$row]]"
    }
  }
}
close $channel

# ============================================================================
# Report
# ============================================================================

set total [llength $holds]
set mix [lmap master [lsort [array names masters]] {string cat "$master $masters($master)"}]

puts "Database   $database"
puts "Hold cells instances named hold<N>, each counted once in the first class that fits"
puts "Cell list  $list_file"
puts ""
puts [format "%-14s %6s  %s" Class Cells Rule]
foreach class $classes {
  puts [format "%-14s %6d  %s" $title($class) $count($class) $rule($class)]
}
puts [format "%-14s %6d  %s" total $total [join $mix ", "]]
if {$unended > 0} {
  puts "Note: $unended hold cells reach no endpoint and are counted as other"
}
puts ""

puts "Steps      shift step of each scan hold cell, from its scan endpoint back to the scan startpoint"
puts "Groups     the clock gate above a clock pin, or its root where there is none"
puts "Step list  $step_file"
if {$parasitics} {
  puts "Skew       scan_clk arrival at the end minus that at the start, fast corner, with $spef;"
  puts "           midway between early and late at a pin, the mean arrival at a port as its budget counts"
} else {
  puts "Skew       not shown, because $spef is missing and the tree's wires would count as nothing"
}
if {[llength $latch_ends] > 0} {
  set sides [lmap side [lsort -unique $latch_ends] {
    string cat "[llength [lsearch -all -exact $latch_ends $side]] on the clock net of $side"
  }]
  puts "Latches    a lockup latch is placed by its own CLK pin: [join $sides ", "]"
}
puts ""
if {$parasitics} {
  puts [format "%-14s %6s %9s  %s" Step Cells "Skew ps" Rule]
} else {
  puts [format "%-14s %6s  %s" Step Cells Rule]
}
foreach kind $kinds {
  if {!$parasitics} {
    puts [format "%-14s %6d  %s" $kind_title($kind) $steps($kind) $kind_rule($kind)]
  } elseif {[info exists worst($kind)]} {
    puts [format "%-14s %6d %9.1f  %s" $kind_title($kind) $steps($kind) $worst($kind) $kind_rule($kind)]
  } else {
    puts [format "%-14s %6d %9s  %s" $kind_title($kind) $steps($kind) - $kind_rule($kind)]
  }
}
if {[llength $unclassified] > 0} {
  puts [format "%-14s %6d" "no step" [llength $unclassified]]
}
puts [format "%-14s %6d" "all steps" [expr {[llength $step_rows] + [llength $unclassified]}]]
puts ""

set misses {}
if {$total <= $cells_max} {
  puts "PASS total hold cells $total, limit $cells_max"
} else {
  puts "FAIL total hold cells $total, limit $cells_max"
  lappend misses "$total hold cells, limit $cells_max"
}
if {$count(scan) <= $scan_max} {
  puts "PASS scan input hold cells $count(scan), limit $scan_max"
} else {
  puts "FAIL scan input hold cells $count(scan), limit $scan_max"
  lappend misses "$count(scan) scan input hold cells, limit $scan_max"
}

if {[llength $unclassified] == 0} {
  puts "PASS shift steps found for all $count(scan) scan input hold cells"
} else {
  puts "FAIL shift steps not found for [llength $unclassified] scan input hold cells:"
  foreach item $unclassified {
    puts "  $item"
  }
  lappend misses "[llength $unclassified] scan input hold cells without a shift step"
}
if {[llength $unread] > 0} {
  puts "FAIL no scan_clk arrival for [llength $unread] step ends: [lrange $unread 0 4]"
  lappend misses "[llength $unread] step ends without a scan_clk arrival"
}

if {[llength $misses] > 0} {
  fail [join $misses " and "]
}
puts "HOLD CELLS PASS"
exit 0
