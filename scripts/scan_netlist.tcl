# ============================================================================
# scan_netlist.tcl    Netlist and scan chain table of a database
# ============================================================================

set database  $::env(SCAN_DATABASE)
set netlist   $::env(SCAN_NETLIST)
set table     $::env(SCAN_TABLE)
set chains    16

read_db $database
set block [ord::get_db_block]

# ============================================================================
# Chain trace
# ============================================================================

# Follows a net through buffers, delay cells and inverters to the scan
# inputs and ports it reaches. Each target is {kind object inversions}.
proc scan_targets {net inversions visited_name} {
  upvar 1 $visited_name visited
  if {$net eq "NULL" || [info exists visited([$net getId])]} {
    return {}
  }
  set visited([$net getId]) 1
  set targets {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend targets [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend targets [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      set step [string match INV* $master]
      lappend targets {*}[scan_targets [[$inst findITerm Y] getNet] \
                            [expr {$inversions + $step}] visited]
    }
  }
  return $targets
}

# A chain that cannot be followed gets length -1 in the table.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    return [list -1 0 {} "no port scan_in\[$index\]"]
  }
  set net [$bterm getNet]
  set flops {}
  set flop_inversions {}
  set inversions 0
  array set seen {}
  while {1} {
    array unset visited
    array set visited {}
    set targets [scan_targets $net 0 visited]
    if {[llength $targets] != 1} {
      return [list -1 $inversions $flops \
                "[llength $targets] scan loads after [llength $flops] flops"]
    }
    lassign [lindex $targets 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        return [list -1 $inversions $flops "ends on [$object getName]"]
      }
      return [list [llength $flops] $inversions $flops "" $flop_inversions]
    }
    if {[info exists seen([$object getId])]} {
      return [list -1 $inversions $flops "loop at [$object getName]"]
    }
    set seen([$object getId]) 1
    lappend flops $object
    lappend flop_inversions $inversions
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set output [open $table w]
puts $output "flops $scan_flops"
for {set index 0} {$index < $chains} {incr index} {
  lassign [trace_chain $index] length inversions flops problem flop_inversions
  set scan_chain($index) $flops
  puts $output "chain $index $length $inversions"
  if {$problem ne ""} {
    utl::warn FLW 901 "Chain $index not traced: $problem"
  } else {
    utl::info FLW 902 "Chain $index: $length flops, $inversions inversions"
    set scan_chain_inversions($index) [list $inversions $flop_inversions]
  }
}
close $output

# ============================================================================
# Flop order for capture
# ============================================================================

# Follows a flop clock back through buffers and clock gates to the OR cell
# of its root. Returns the root and the gates passed on the way.
proc clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gates {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list "port:[join $ports ,]" $gates]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [verilog_name $cell]
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [list [verilog_name $cell] $gates]
    }
  }
  return [list "undriven" $gates]
}

proc verilog_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# One line per chained flop: chain, position from scan_in, inversions from
# scan_in to its SI and from its state to scan_out, name, clock root and
# clock gates. Sequential cells off the chains are listed after them.
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""} {
  set output [open $::env(SCAN_ORDER) w]
  foreach index [lsort -integer [array names scan_chain_inversions]] {
    lassign $scan_chain_inversions($index) total flop_inversions
    set position 0
    foreach flop $scan_chain($index) inversions $flop_inversions {
      lassign [clock_path $flop] root gates
      if {[llength $gates] == 0} {
        set gates -
      }
      puts $output [format "flop %d %d %d %d %s %s %s" $index $position $inversions \
                      [expr {$total - $inversions}] [verilog_name $flop] $root [join $gates ,]]
      incr position
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      continue
    }
    if {[$master isSequential] || [$master isBlock]} {
      puts $output "unscanned [$master getName] [verilog_name $inst]"
    }
  }
  close $output
}

# ============================================================================
# Netlist
# ============================================================================

# A test case edits the netlist here, after the table has been written, so
# the table still describes the database.
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

write_verilog $netlist
