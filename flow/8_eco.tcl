# ============================================================================
# 8_eco.tcl    Functional ECO on the released routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
source [file join [file dirname [info script]] settings_eco.tcl]

read_corner_libraries

set start_build $::env(ECO_START_BUILD)
read_db $start_build/7_eco.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

read_spef -corner slow $start_build/7_eco.spef
read_spef -corner fast $start_build/7_eco.spef
set ::clock_tree_built 1
read_sdc $flow_sdc
set_false_path -setup -from [get_ports test_mode]

set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

set reports $build_dir/reports
file mkdir $reports

proc report_eco_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      utl::info FLW 971 [format "%s %s %s: worst %.1f ps, total %.1f ps" $label $check $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }
}

report_eco_slack "Released database"

# ============================================================================
# New netlist
# ============================================================================

# The registers to patch, proved different by flow/eco_registers.tcl, and
# the netlist of the patched RTL. Its instances and nets are read from the
# structural Verilog that Yosys writes: one pin a line, single bits only
# outside the macros.
set registers {}
set channel [open $build_dir/eco_registers.txt]
foreach line [split [read $channel] "\n"] {
  if {$line ne ""} {
    lappend registers $line
  }
}
close $channel

proc eco_net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return [string map {" " ""} $text]
}

set cells [dict create]
set pins [dict create]
set aliases [dict create]
set ports {}
set channel [open $build_dir/1_synth.v]
set instance ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
    if {$direction eq "input"} {
      if {$high eq ""} {
        lappend ports $name
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    }
  } elseif {[regexp {^\s+assign\s+(.+)\s+=\s+(.+);$} $line -> target source]} {
    dict set aliases [eco_net_name $target] [eco_net_name $source]
  } elseif {[regexp {^\s+(\S+)\s+(\\\S+ |\S+)\s*\($} $line -> cell name]} {
    set instance [eco_net_name $name]
    dict set cells $instance $cell
  } elseif {$instance ne "" && [regexp {^\s+\.(\w+)\(([^\{\}]*)\),?$} $line -> pin net]} {
    dict set pins $instance $pin [eco_net_name $net]
  }
}
close $channel
utl::info FLW 972 "New netlist: [dict size $cells] instances, [llength $registers] registers to patch"

# Drivers of the new netlist's nets, by the pin directions of the masters
set drivers [dict create]
dict for {instance cell} $cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL" || ![dict exists $pins $instance]} {
    continue
  }
  dict for {pin net} [dict get $pins $instance] {
    set mterm [$master findMTerm $pin]
    if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
      dict set drivers $net [list $instance $pin]
    }
  }
}

proc eco_resolve {net} {
  global aliases
  while {[dict exists $aliases $net]} {
    set net [dict get $aliases $net]
  }
  return $net
}

# The database escapes the brackets in instance names
proc eco_find_inst {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 976 "Instance $name is not in the released database"
  }
  return $inst
}

proc eco_sequential {cell} {
  global macro_master
  return [expr {[regexp {^(DFF|SDF|ICG|DLL|DHL)} $cell] || $cell eq $macro_master}]
}

# ============================================================================
# Changed cones
# ============================================================================

# Fan-in of each patched register back to registers, macros and ports.
# Those are the leaves, and all that lies between is copied.
set cone {}
set leaves [dict create]
set roots [dict create]
set visited [dict create]
foreach register $registers {
  if {![dict exists $pins $register D]} {
    utl::error FLW 973 "Register $register has no D pin in the new netlist"
  }
  set root [eco_resolve [dict get $pins $register D]]
  dict set roots $register $root
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    if {$net in $ports} {
      dict set leaves $net [list port $net]
      continue
    }
    if {![dict exists $drivers $net]} {
      utl::error FLW 974 "Net $net of the new netlist has no driver"
    }
    lassign [dict get $drivers $net] instance pin
    if {[eco_sequential [dict get $cells $instance]]} {
      dict set leaves $net [list pin $instance $pin]
      continue
    }
    lappend cone $instance
    dict for {input source} [dict get $pins $instance] {
      if {$input ne $pin} {
        lappend queue [eco_resolve $source]
      }
    }
  }
}
set cone [lsort -unique $cone]
utl::info FLW 975 "Changed cones: [llength $cone] gates, [dict size $leaves] leaves"

# A leaf in the database: the register's or macro's pin net, or the net
# behind a port's input and hold buffers, where the logic of the block
# reads the port
proc eco_leaf_net {leaf} {
  global block
  if {[lindex $leaf 0] eq "pin"} {
    lassign $leaf kind instance pin
    return [[[eco_find_inst $instance] findITerm $pin] getNet]
  }
  set net [[$block findBTerm [lindex $leaf 1]] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# ============================================================================
# Copy
# ============================================================================

# Pins and places of each signal net, to find the nets to route again
proc eco_net_pins {} {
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

set old_pins [eco_net_pins]
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
add_notch_wall_blockages
global_route -start_incremental

# Old drivers of the patched registers, which the sweep starts from
set old_nets {}
foreach register $registers {
  lappend old_nets [[[eco_find_inst $register] findITerm D] getNet]
}

set new_nets [dict create]
set copies [dict create]
set added {}
foreach instance $cone {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cells $instance]] eco_[llength $added]]
  lappend added $inst
  dict set copies $instance $inst
}

# Output nets of the copied gates
dict for {net driver} $drivers {
  lassign $driver instance pin
  if {[dict exists $copies $instance]} {
    set copy [odb::dbNet_create $block eco_net_[dict size $new_nets]]
    dict set new_nets $net $copy
    [[dict get $copies $instance] findITerm $pin] connect $copy
  }
}

proc eco_copied_net {net} {
  global new_nets leaves
  set net [eco_resolve $net]
  if {[dict exists $new_nets $net]} {
    return [dict get $new_nets $net]
  }
  return [eco_leaf_net [dict get $leaves $net]]
}

foreach instance $cone {
  set inst [dict get $copies $instance]
  dict for {pin net} [dict get $pins $instance] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getIoType] ne "OUTPUT"} {
      $iterm connect [eco_copied_net $net]
    }
  }
}

foreach register $registers {
  set iterm [[eco_find_inst $register] findITerm D]
  $iterm disconnect
  $iterm connect [eco_copied_net [dict get $roots $register]]
}

# ============================================================================
# Sweep
# ============================================================================

# Gates of the old cones that now drive nothing, back to the registers
proc eco_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          return 0
        }
      }
    }
  }
  return 1
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[$block findNet [$net getName]] eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 && $driver ne ""
      && ![eco_sequential [[$driver getMaster] getName]] && [eco_unloaded $driver]} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
      if {[$input getSigType] eq "SIGNAL"} {
        lappend queue $input
      }
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 977 "Cells copied: [llength $added], removed: [llength $removed]"

# ============================================================================
# Placement
# ============================================================================

# Each new gate starts at the mean of the cells that it connects to. The
# averaging is repeated, so that a chain of new gates spreads between its
# leaves and its register.
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set neighbours [dict create]
set places [dict create]
foreach inst $added {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others [$other getInst]
      }
    }
  }
  dict set neighbours $inst $others
}

set fixed_x 0
set fixed_y 0
set fixed_count 0
foreach inst $added {
  foreach other [dict get $neighbours $inst] {
    if {$other ni $added} {
      lassign [eco_centre $other] x y
      incr fixed_x $x
      incr fixed_y $y
      incr fixed_count
    }
  }
}
foreach inst $added {
  dict set places $inst [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $places $other]} {
        lassign [dict get $places $other] other_x other_y
      } else {
        lassign [eco_centre $other] other_x other_y
      }
      incr x $other_x
      incr y $other_y
      incr count
    }
    if {$count > 0} {
      dict set places $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $places $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Repair
# ============================================================================

# Repair may buffer only the nets of the new cells. Every other net is
# marked dont_touch for it, because the released block keeps less hold
# margin (6.8 ps at the fast corner) than the repair's 10 ps, and repairs
# elsewhere would move cells that the ECO leaves alone. The new paths all
# end at pclk registers, with nanoseconds of setup slack, so only slew,
# capacitance and hold are repaired.
report_eco_slack "After the copy"
set free [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set free [$iterm getNet] 1
    }
  }
}
set kept {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept $net
  }
  $net setDoNotTouch [expr {![dict exists $free $net]}]
}

repair_design
repair_hold $eco_hold_margin

foreach net [$block getNets] {
  $net setDoNotTouch [expr {$net in $kept}]
}

# Cells added by the copy and the repair, resized and removed
set resized 0
set channel [open $build_dir/eco_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name]} {
    puts $channel "added $name [[$inst getMaster] getName]"
  } elseif {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
    puts $channel "resized $name [[$inst getMaster] getName]"
    incr resized
  }
}
foreach entry $removed {
  puts $channel "removed [join $entry]"
}
close $channel
utl::info FLW 982 "Cells after repair: [llength [$block getInsts]], resized: $resized"

# Every cell that is neither new nor resized is locked, so that legalizing
# moves only the new ones and the routed wires elsewhere stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_masters $name]
      && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 978 "Cells locked for legalizing: [llength $locked] of [llength [$block getInsts]]"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

remove_notch_wall_blockages
filler_placement $fill_cells
global_connect

# ============================================================================
# Routing
# ============================================================================

set rerouted {}
dict for {name terms} [eco_net_pins] {
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $terms} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
utl::info FLW 979 "Nets new or changed by the ECO: [llength $rerouted]"

set channel [open $build_dir/eco_cells.txt a]
foreach name $rerouted {
  puts $channel "rerouted $name"
}
close $channel

global_route -end_incremental -congestion_iterations $route_rounds \
  -congestion_report_file $reports/8_eco_congestion.rpt

if {$detail_route_last_pass < 0} {
  utl::warn FLW 980 "Development run: detailed routing skipped"
} else {
  detailed_route -droute_end_iter $detail_route_last_pass \
    -output_drc $reports/8_eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1
  utl::info FLW 981 "Router violations after the last pass: [drt::detailed_route_num_drvs]"
}

# ============================================================================
# Results
# ============================================================================

# Extraction runs in a session of its own, because it drops the router's
# patches from the database that it runs in.
save_stage 8_eco
write_def $build_dir/8_eco.def
write_verilog $build_dir/8_eco.v
set ::env(EXTRACT_DB) $build_dir/8_eco.odb
set ::env(EXTRACT_SPEF) $build_dir/8_eco.spef
exec openroad -exit -no_init -threads [ord::thread_count] [file dirname [info script]]/extract.tcl \
  > $build_dir/logs/8_eco_extract.log 2>@1
read_spef -corner slow $build_dir/8_eco.spef
read_spef -corner fast $build_dir/8_eco.spef

check_antennas -report_file $reports/8_eco_antennas.txt
report_eco_slack "After ECO"
report_design_area
report_checks -path_delay max -group_path_count 3 -format end > $reports/8_eco_setup.txt
report_checks -path_delay min -group_path_count 3 -format end > $reports/8_eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_drv.txt
