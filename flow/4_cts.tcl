# ============================================================================
# 4_cts.tcl    Clock trees, tree balance and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_cts.tcl]

read_corner_libraries

read_db $build_dir/3_place.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# The platform's clock wire (51 ohm/um) is far slower than the M5 and M6
# that the tree is routed on.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ============================================================================
# Roots
# ============================================================================

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

proc center {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $iterms]
  return [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
}

# Port input buffers
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set loads [loads_of [$bterm getNet]]
  insert_buffer -buffer_cell $clock_port_buffer -load_pins [sta_pins $loads] \
    -location [center $loads] -buffer_name clock_port_$port -net_name ${port}_buffered
}

# Scan inputs that were unread at port buffering reach their first scan
# flop directly since stitching. They get a buffer of their own.
set scan_port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]]} {
    continue
  }
  set loads {}
  foreach iterm [loads_of [$bterm getNet]] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 0} {
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $scan_port_buffer -load_pins [sta_pins $loads] \
      -location [center $loads] -buffer_name port_$name -net_name ${name}_buffered
    incr scan_port_buffers
  }
}
utl::info FLW 606 "Scan inputs given a port buffer: $scan_port_buffers"

# Every root OR, its source gates and the stage gates behind it go to SLVT
# twins of the same size. The stage gates sit in line with a tree and the
# roots with every tree, so their delay counts in full against the target.
proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]]
  if {$twin ne "NULL" && [$twin getName] ne $master} {
    $inst swapMaster $twin
  }
}

set roots {}
foreach inst [$block getInsts] {
  foreach pattern $clock_root_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend roots $inst
    }
  }
}

set core_root [db_inst $core_root_name]
set core_net [[$core_root findITerm Y] getNet]
set stage_gates {}
foreach iterm [loads_of $core_net] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend stage_gates $inst
  }
}

foreach root $roots {
  slvt_twin $root
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        slvt_twin [$driver getInst]
      }
    }
  }
}
foreach gate $stage_gates {
  slvt_twin $gate
}
utl::info FLW 601 "[llength $roots] roots and [llength $stage_gates] stage gates on SLVT cells"

# Clock buffers made here are ordinary cells to the tree builder, so their
# inputs are sinks of the tree above them.
proc add_clock_buffer {master name net loads location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign $location x y
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# SRAM clock pins: each gets a buffer of its own beside the pin, on the
# register tree of its root. The pin load (25 fF) would otherwise slow the
# branch that it shares with flops.
set sram_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set name clock_[string map {. _} [$inst getName]]_$pin
    lappend sram_buffers [add_clock_buffer $sram_clock_buffer $name [$iterm getNet] [list $iterm] \
      [center [list $iterm]]]
  }
}

# The SRAM read clock buffers hang on a driver of their own in the middle of
# the SRAM array, as a group that the balance below brings to the target.
# On the tree of the free core buffer they shared a level-2 net with its
# leaves across the whole array and arrived 40 to 50 ps after the target
# (r16 rebuilt: 391 to 400 ps at placement, 379 to 388 ps routed).
set read_loads {}
foreach buffer $sram_buffers {
  if {[string match *_rclk [$buffer getName]]} {
    lappend read_loads [$buffer findITerm A]
  }
}
set read_buffer [add_clock_buffer $clock_free_buffer clock_sram_read $core_net $read_loads [center $read_loads]]

# Core registers that no stage gate covers hang on one buffer in the middle
# of them. Every core sink is then one cell below the tree to the stage
# gates.
set free_loads {}
foreach iterm [loads_of $core_net] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] && $inst ne $read_buffer} {
    lappend free_loads $iterm
  }
}
set free_buffer [add_clock_buffer $clock_free_buffer clock_core_free $core_net $free_loads [center $free_loads]]
set free_net [[$free_buffer findITerm Y] getNet]

# ============================================================================
# Tree synthesis
# ============================================================================

# One tree below each root, one below each stage gate and one below the
# free core buffer. With -no_insertion_delay the builder keeps the SRAM
# write clock buffers on the register trees, where a macro tree of their
# own would clock them early, and takes the stage gates and the SRAM read
# clock driver as plain sinks. The driver's own net is left unlisted, so
# its eight buffers stay on it.
set tree_nets {}
foreach root $roots {
  lappend tree_nets [[[$root findITerm Y] getNet] getName]
}
foreach gate $stage_gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
lappend tree_nets [$free_net getName]

# With the nets listed, the builder's own balance pass finds no clock and
# warns once for every sink. The trunks get no double-spacing rule, because
# the horizontal layers of the west half are close to full and the global
# router drops such rules there one round at a time.
suppress_message CTS 179
set cluster_options $cts_cluster_options
if {[info exists ::env(CTS_CLUSTER_OPTIONS)]} {
  set cluster_options $::env(CTS_CLUSTER_OPTIONS)
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_buffers \
  -sink_clustering_enable {*}$cluster_options -repair_clock_nets -apply_ndr none -no_insertion_delay \
  -clk_nets [join $tree_nets " "]

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM write clock buffers move up one level, beside the leaf buffer that
# the builder gave them, because the pin load makes them slower than a leaf.
# The read clock buffers keep their own driver, which the builder does not
# touch.
foreach buffer $sram_buffers {
  if {[string match *_rclk [$buffer getName]]} {
    continue
  }
  set input [$buffer findITerm A]
  set leaf [[[$input getNet] getFirstOutput] getInst]
  $input disconnect
  $input connect [[$leaf findITerm A] getNet]
}
estimate_parasitics -placement

# A sink that the builder left far from its driver, at the end of a long
# wire, gets a driver of its own: a clock buffer beside the old driver, on
# the old driver's input net. The long wire then carries no other load, so
# the edge at the sink is faster, and the sink's arrival stays about as
# early as before. A buffer near the sink would see
# the slow edge of the whole wire at its input and make the sink late.
set far_sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pins {rclk wclk}
  } elseif {[regexp {^(SDF|DFF|DLL)} [$master getName]] && ![string match spare_* [$inst getName]]} {
    set pins CLK
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$iterm getAvgXY] found x y
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    if {[um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] <= $clock_sink_reach} {
      continue
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 609 "[$inst getName]/$pin lies far from its driver [$driver getName], which is no buffer"
    }
    lassign [$driver getLocation] driver_x driver_y
    add_clock_buffer $clock_sink_buffer clock_sink_$far_sinks [[$driver findITerm A] getNet] [list $iterm] \
      [list [um $driver_x] [um $driver_y]]
    incr far_sinks
  }
}
utl::info FLW 608 "Sinks more than $clock_sink_reach um from their clock driver, given a driver of their own: $far_sinks"
estimate_parasitics -placement

# ============================================================================
# Tree balance
# ============================================================================

# Every sink of every root must arrive within one skew window in each mode,
# because the modes mix the roots: FUNC_HI and FUNC_LO time the core with
# the clk_otn and pclk trees and the select branches, and SHIFT times all of
# them on scan_clk. Each group of sinks below one root OR, stage gate, the
# free core buffer or the SRAM read clock driver is brought to the target
# with delay buffers ahead of it, first at the roots, then at the core
# groups. Arrivals are taken
# without derates, as the insertion delay is measured.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc group_head {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match OR3* $master]
        || [$inst getName] in {clock_core_free clock_sram_read}} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no group head above [[$iterm getInst] getName]"
}

proc clock_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach pin {rclk wclk} {
        lappend sinks [$inst findITerm $pin]
      }
    } elseif {[regexp {^(SDF|DFF)} [$master getName]] && ![string match spare_* [$inst getName]]} {
      lappend sinks [$inst findITerm CLK]
    }
  }
  return $sinks
}

# Sinks with their group heads. Delay goes in ahead of heads and leaves,
# so neither changes while the tree is balanced.
set sinks {}
foreach iterm [clock_sinks] {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lappend sinks [list $iterm $pin [[group_head $iterm] getName]]
}
foreach sink $sinks {
  set head [lindex $sink 2]
  if {![info exists head_root($head)]} {
    set root [db_inst $head]
    while {![string match OR3* [[$root getMaster] getName]]} {
      set input [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]
      set root [group_head [$root findITerm $input]]
    }
    set head_root($head) [$root getName]
  }
}

proc mean_by {key} {
  global sinks
  set arrivals [dict create]
  foreach sink $sinks {
    lassign $sink iterm pin head
    set name [expr {$key eq "head" ? $head : [[[[$iterm getNet] getFirstOutput] getInst] getName]}]
    dict lappend arrivals $name [get_property $pin arrival_max_rise]
  }
  set means [dict create]
  dict for {name values} $arrivals {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Delay ahead of the pins, for part of the deficit so that nothing
# overshoots. A buffer that takes over more than one load is a strong one,
# so that only the end of a chain drives the branch.
proc add_delay {pins location deficit} {
  global clock_delay_buffer clock_root_buffer clock_delay_step
  set cells [lrepeat [expr {max(1, int(0.7 * $deficit / $clock_delay_step))}] $clock_delay_buffer]
  if {[llength $pins] > 1} {
    set cells [lreplace $cells 0 0 $clock_root_buffer]
  }
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name clock_delay -net_name clock_delay_net
    if {[llength $pins] > 1} {
      set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
      set pins [get_pins [[$driver getInst] getName]/A]
    }
  }
  return [llength $cells]
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

# Delay buffers of one cell each next to a group head, nearest first:
# below a root, above any other head.
proc delay_chain {name level} {
  global clock_delay_buffer
  set head [db_inst $name]
  set chain {}
  if {$level eq "roots"} {
    set net [[$head findITerm Y] getNet]
    while {[llength [loads_of $net]] == 1} {
      set inst [[lindex [loads_of $net] 0] getInst]
      if {![string match clock_delay* [$inst getName]] || [[$inst getMaster] getName] ne $clock_delay_buffer} {
        break
      }
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
    }
  } else {
    set input [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
    set net [[$head findITerm $input] getNet]
    while {[llength [loads_of $net]] == 1 && [$net getFirstOutput] ne "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      if {![string match clock_delay* [$inst getName]] || [[$inst getMaster] getName] ne $clock_delay_buffer} {
        break
      }
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
    }
  }
  return $chain
}

# Takes a delay buffer out, its loads back on its input net
proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {![string match clock_delay_net* [$output getName]]} {
    utl::error FLW 607 "[$inst getName] drives [$output getName], which the balance did not make"
  }
  foreach iterm [loads_of $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Legalizing spreads a long delay chain, and its wires then push a small
# group past the target (the 9 sinks of the clk_a select branch reached
# 388.8 ps in run r05). Balance therefore also takes delay out, a whole
# buffer step at a time, so that it never undershoots.
proc balance {level} {
  global clock_insertion_target clock_balance_tolerance clock_delay_step head_root
  for {set round 0} {$round < 12} {incr round} {
    set means [mean_by head]
    set late [dict create]
    set early [dict create]
    dict for {name mean} $means {
      set root $head_root($name)
      if {![dict exists $late $root] || $mean > [dict get $late $root]} {
        dict set late $root $mean
      }
      if {![dict exists $early $root] || $mean < [dict get $early $root]} {
        dict set early $root $mean
      }
    }
    set added 0
    if {$level eq "roots"} {
      set deficits $late
      set surpluses $early
    } else {
      set deficits [dict create]
      dict for {name mean} $means {
        if {$head_root($name) ne $name} {
          dict set deficits $name $mean
        }
      }
      set surpluses $deficits
    }
    set removed 0
    dict for {name mean} $deficits {
      set deficit [expr {$clock_insertion_target - $mean}]
      set surplus_steps [expr {int(([dict get $surpluses $name] - $clock_insertion_target) / $clock_delay_step)}]
      if {$surplus_steps > 0} {
        foreach inst [lrange [delay_chain $name $level] 0 [expr {$surplus_steps - 1}]] {
          remove_delay $inst
          incr removed
        }
      }
      if {$deficit < $clock_balance_tolerance} {
        continue
      }
      set head [db_inst $name]
      if {$level eq "roots"} {
        set pins [sta_pins [loads_of [[$head findITerm Y] getNet]]]
      } else {
        set input [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
        set pins [get_pins $name/$input]
      }
      incr added [add_delay $pins [place_of $head] $deficit]
    }
    estimate_parasitics -placement
    utl::info FLW 603 "Balance of the $level, round $round: $added delay buffers in, $removed out"
    if {$added == 0 && $removed == 0} {
      break
    }
  }
}

# Leaves: a leaf driver whose sinks arrive more than half the window ahead
# of the target gets delay ahead of it. SRAM clock buffers count as leaves.
# The window is kept on the target, because a late outlier would otherwise
# pull every leaf after it. A sink's latest clock counts, which at a clk_otn
# or pclk sink is scan_clk, a few ps after the functional clock. Neither
# choice kept the hold of the ingress inputs in CAPTURE at FF: 5.3 ps with
# the latest clock and 1.5 ps with the earliest one in r12, where the flow
# constraints did not yet carry the capture port budgets.
# Where the driver also feeds further buffers, the delay goes in at its
# sinks alone, so that the branch below keeps its timing. It is placed at
# the centre of those sinks: placed at the driver, a lone far sink was
# left at the end of a long wire from a BUFx2, and its slew at TT reached
# 63.9 ps against the 60 ps limit (r12, trial C).
proc balance_leaves {} {
  global clock_leaf_window clock_insertion_target sinks
  for {set round 0} {$round < 8} {incr round} {
    set means [mean_by leaf]
    set late [tcl::mathfunc::max {*}[dict values $means]]
    set floor [expr {$clock_insertion_target - $clock_leaf_window / 2.0}]
    set added 0
    dict for {name mean} $means {
      set deficit [expr {$floor - $mean}]
      set driver [db_inst $name]
      if {$deficit <= 0 || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set sink_pins {}
      set sink_iterms {}
      set branch 0
      foreach iterm [loads_of [[$driver findITerm Y] getNet]] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DLL)} [$master getName]]} {
          lappend sink_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          lappend sink_iterms $iterm
        } else {
          set branch 1
        }
      }
      if {$branch} {
        incr added [add_delay $sink_pins [center $sink_iterms] $deficit]
      } else {
        incr added [add_delay [get_pins $name/A] [place_of $driver] $deficit]
      }
    }
    estimate_parasitics -placement
    utl::info FLW 605 [format "Balance of the leaves, round %d: window %.1f to %.1f ps, %d delay buffers" \
      $round $floor $late $added]
    if {$added == 0} {
      break
    }
  }
}

balance roots
balance groups
balance_leaves

# Legalizing moves the delay buffers apart, and the balance is topped up.
detailed_placement
estimate_parasitics -placement
balance roots
balance groups
balance_leaves

set means [mean_by head]
dict for {name mean} $means {
  utl::info FLW 604 [format "%-48s %6.1f ps mean arrival" $name $mean]
}

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Scan chains along the leaves
# ============================================================================

# Chains are stitched again along the tree, before any hold repair
source [file join [file dirname [info script]] scan_chains.tcl]

proc leaf_arrival {members} {
  set total 0.0
  foreach inst $members {
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]}]
  }
  return [expr {$total / [llength $members]}]
}

scan_unstitch
scan_stitch $scan_chains leaf_arrival
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Timing repair after the tree
# ============================================================================

# Port budgets now count from the tree's mean arrival, and the derates of
# the constraints come back.
set ::clock_tree_built 1
read_sdc $flow_sdc

# test_mode is timed against every clock at no delay in the flow
# constraints. Once the tree is built that input starts at the mean clock
# latency, and the crossing bounds then fail on its paths into the clk_otn
# and pclk domains and to pready, which no repair can meet. Sign-off holds
# test_mode by case analysis in every mode, so its setup paths are left out
# of repair here.
set_false_path -setup -from [get_ports test_mode]

# Setup is repaired at the slow corner and hold at the fast one, the SRAM
# inputs' 50 ps hold included, with buffers on the data side only.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage 4_cts

# ============================================================================
# Reports
# ============================================================================

set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 3 -format end > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 3 -format end > $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.txt
report_design_area

set summary [open $reports/4_cts_summary.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {Setup max Hold min} {
    puts $summary [format "%-48s %8.1f ps worst %10.1f ps total" "$check $corner" \
      [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
  }
}

# SLVT share of the standard cells, tap, fill and decap left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts $summary [format "%-48s %8.1f %% of %d cells" SLVT [expr {100.0 * $slvt / $cells}] $cells]

# Tree and hold cells, and power at default activity, for comparing trees
set clock_cells 0
set hold_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf|clkload|clock_)} $name]} {
    incr clock_cells
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    incr hold_cells
  }
}
puts $summary [format "%-48s %8d" "Clock tree cells" $clock_cells]
puts $summary [format "%-48s %8d" "Hold cells" $hold_cells]
if {[catch {report_power -scene slow > $reports/4_cts_power.txt} message]} {
  puts $summary "Power not reported: $message"
}

# Group arrivals at SS without derates, as balanced
set_timing_derate -early 1.0
set_timing_derate -late 1.0
dict for {name mean} [mean_by head] {
  puts $summary [format "%-48s %8.1f ps mean arrival" $name $mean]
}
close $summary
puts [exec cat $reports/4_cts_summary.txt]
