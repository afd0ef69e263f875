# ============================================================================
# pin_order.tcl    Pin order table of the interface sheet
# ============================================================================

# tclsh scripts/pin_order.tcl [-full] DEF > pin_order.rst
#
# Pins are listed edge by edge, west and east from south to north, south
# and north from west to east, with the centre of the first and last pin
# of each row. Where the order repeats with a fixed step in every bus bit,
# and the layers alternate, the pins are given as one row. -full lists
# every pin with its own centre.

set full [expr {[lindex $argv 0] eq "-full"}]
if {[llength $argv] != 1 + $full} {
  puts stderr "usage: tclsh pin_order.tcl \[-full\] DEF"
  exit 2
}
set def_file [lindex $argv end]

proc fail {message} {
  puts stderr "pin_order: $message"
  exit 1
}

# ============================================================================
# Routed DEF
# ============================================================================

if {![file readable $def_file]} {
  fail "cannot read $def_file"
}
set channel [open $def_file]
set header ""
set section ""
set in_pins 0
while {[gets $channel line] >= 0} {
  if {$in_pins} {
    if {[string match "END PINS*" $line]} {
      set in_pins 2
      break
    }
    append section $line "\n"
  } elseif {[regexp {^PINS\s+\d+\s*;} $line]} {
    set in_pins 1
  } else {
    append header $line "\n"
  }
}
close $channel
if {$in_pins != 2} {
  fail "no complete PINS section in $def_file"
}
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $header -> units]} {
  fail "no UNITS DISTANCE MICRONS in $def_file"
}
if {![regexp {\nDIEAREA\s+([^;]*);} $header -> die]} {
  fail "no DIEAREA in $def_file"
}
set outline {}
foreach {x y} [regexp -all -inline {[-\d]+} $die] {
  lappend outline [list $x $y]
}
if {[llength $outline] == 2} {
  lassign $outline low high
  set outline [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
}
set xs [lmap point $outline {lindex $point 0}]
set ys [lmap point $outline {lindex $point 1}]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
              [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

# Signal pins with one placed shape: {name layer x1 y1 x2 y2}
set pins {}
foreach statement [lrange [split [regsub -all {\n\s*-\s} "\n$section" "\x01"] "\x01"] 1 end] {
  set name [lindex $statement 0]
  if {[regexp {\+\s*USE\s+(POWER|GROUND)} $statement]} {
    continue
  }
  set layers [regexp -all -inline {\+\s*LAYER\s+\S+\s+\(\s*[-\d]+\s+[-\d]+\s*\)\s*\(\s*[-\d]+\s+[-\d]+\s*\)} $statement]
  set places [regexp -all -inline {\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*[-\d]+\s+[-\d]+\s*\)\s*\S+} $statement]
  if {[llength $layers] != 1 || [llength $places] != 1} {
    fail "$name: not one shape and one placement"
  }
  lassign [regexp -all -inline {[-\w]+} [lindex $layers 0]] -> layer x1 y1 x2 y2
  lassign [regexp -all -inline {[-\w]+} [lindex $places 0]] -> x y orient
  if {$orient ne "N"} {
    fail "$name: orientation $orient is not handled"
  }
  lappend pins [list $name $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

# ============================================================================
# Edges
# ============================================================================

# Outline edge that a pin shape touches, named by the side it faces. Edges
# off the bounding box are the walls of the notch.
proc pin_edge {shape} {
  global outline box
  lassign $shape x1 y1 x2 y2
  set count [llength $outline]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $outline $i] ax ay
    lassign [lindex $outline [expr {($i + 1) % $count}]] cx cy
    if {$ax == $cx && ($x1 == $ax || $x2 == $ax)
        && $y1 >= min($ay, $cy) && $y2 <= max($ay, $cy)} {
      set side [expr {$x1 == $ax ? "west" : "east"}]
      return [list $side [expr {$ax != [lindex $box 0] && $ax != [lindex $box 2]}] $ax]
    }
    if {$ay == $cy && ($y1 == $ay || $y2 == $ay)
        && $x1 >= min($ax, $cx) && $x2 <= max($ax, $cx)} {
      set side [expr {$y1 == $ay ? "south" : "north"}]
      return [list $side [expr {$ay != [lindex $box 1] && $ay != [lindex $box 3]}] $ay]
    }
  }
  return {}
}

set edges [dict create]
foreach pin $pins {
  lassign $pin name layer x1 y1 x2 y2
  set edge [pin_edge [list $x1 $y1 $x2 $y2]]
  if {$edge eq ""} {
    fail "$name lies on no edge of the outline"
  }
  lassign $edge side notch level
  set along [expr {$side in {west east} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
  if {$along != int($along)} {
    fail "$name: pin centre off the database grid"
  }
  dict lappend edges [list $side $notch $level] [list [expr {int($along)}] $name $layer]
}

# ============================================================================
# Runs
# ============================================================================

proc microns {value} {
  global units
  return [string trimright [string trimright [format %.4f [expr {double($value) / $units}]] 0] .]
}

proc bus_bit {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name ""]
}

# Pins covered from start on, repeating with the given period: each lane
# keeps its bus and steps its bit by a fixed amount, and the layers
# alternate with period two.
proc run_length {pins start period} {
  set count [llength $pins]
  set steps {}
  set length 1
  for {set m [expr {$start + 1}]} {$m < $count} {incr m} {
    lassign [lindex $pins $m] along name layer
    if {$m >= $start + 2 && $layer ne [lindex $pins [expr {$m - 2}] 2]} {
      break
    }
    if {$m >= $start + $period} {
      lassign [bus_bit $name] bus bit
      lassign [bus_bit [lindex $pins [expr {$m - $period}] 1]] previous_bus previous_bit
      if {$bit eq "" || $previous_bit eq "" || $bus ne $previous_bus} {
        break
      }
      set lane [expr {($m - $start) % $period}]
      set step [expr {$bit - $previous_bit}]
      if {$step == 0} {
        break
      }
      if {[llength $steps] <= $lane} {
        lappend steps $step
      } elseif {[lindex $steps $lane] != $step} {
        break
      }
    }
    incr length
  }
  return [list [expr {$length / $period * $period}] $steps]
}

proc lane_text {bus base step} {
  set term [expr {abs($step) == 1 ? "j" : "[expr {abs($step)}]j"}]
  if {$step > 0} {
    return [expr {$base == 0 ? "$bus\[$term\]" : "$bus\[$term+$base\]"}]
  }
  return "$bus\[$base-$term\]"
}

# Lanes of one bus with one step and consecutive bits, as a range
proc lanes_text {lanes} {
  set parts {}
  set group {}
  foreach lane [concat $lanes {{}}] {
    set previous [lindex $group end]
    if {$lane ne "" && $previous ne ""} {
      lassign $previous bus base step
      if {[lindex $lane 0] eq $bus && [lindex $lane 2] == $step && [lindex $lane 1] == $base + 1} {
        lappend group $lane
        continue
      }
    }
    if {[llength $group] > 2} {
      lappend parts "[lane_text {*}[lindex $group 0]] to [lane_text {*}[lindex $group end]]"
    } else {
      foreach member $group {
        lappend parts [lane_text {*}$member]
      }
    }
    set group [expr {$lane eq "" ? {} : [list $lane]}]
  }
  return [join $parts ", "]
}

proc rows {pins} {
  set rows {}
  set start 0
  while {$start < [llength $pins]} {
    set best {1 1 {}}
    foreach period {1 2 3 4 5 6 7 8 9 10 11 12} {
      lassign [run_length $pins $start $period] length steps
      if {$length >= max(2 * $period, 3) && $length > [lindex $best 1]} {
        set best [list $period $length $steps]
      }
    }
    lassign $best period length steps
    set run [lrange $pins $start [expr {$start + $length - 1}]]
    lassign [lindex $run 0] first_along first_name first_layer
    set last_along [lindex $run end 0]
    set layers $first_layer
    if {$length > 1 && [lindex $run 1 2] ne $first_layer} {
      lappend layers [lindex $run 1 2]
    }
    if {$length == 1} {
      set text $first_name
    } elseif {$period == 1} {
      set text "$first_name to [lindex $run end 1]"
      if {abs([lindex $steps 0]) != 1} {
        append text " by [expr {abs([lindex $steps 0])}]"
      }
    } else {
      set lanes {}
      foreach pin [lrange $run 0 [expr {$period - 1}]] step $steps {
        lassign [bus_bit [lindex $pin 1]] bus bit
        lappend lanes [list $bus $bit $step]
      }
      set text "for j = 0 to [expr {$length / $period - 1}]: [lanes_text $lanes]"
    }
    lappend rows [list $text $length [join $layers ", "] [microns $first_along] \
      [expr {$length > 1 ? [microns $last_along] : "-"}]]
    incr start $length
  }
  return $rows
}

proc single_rows {pins} {
  return [lmap pin $pins {
    lassign $pin along name layer
    list $name 1 $layer [microns $along] -
  }]
}

# ============================================================================
# Table
# ============================================================================

set titles {Pins Count Layers {First (um)} {Last (um)}}
puts ".. Generated by scripts/pin_order.tcl from [file tail $def_file]"
puts ""
set order {west east south north}
foreach key [lsort -command {apply {{a b} {
    global order
    set rank [expr {[lsearch $order [lindex $a 0]] - [lsearch $order [lindex $b 0]]}]
    return [expr {$rank ? $rank : [lindex $a 1] - [lindex $b 1]}]
  }}} [dict keys $edges]] {
  lassign $key side notch level
  set axis [expr {$side in {west east} ? "x" : "y"}]
  set direction [expr {$side in {west east} ? "south to north" : "west to east"}]
  set pins [lsort -integer -index 0 [dict get $edges $key]]
  set rows [expr {$full ? [single_rows $pins] : [rows $pins]}]

  set widths {}
  foreach title $titles column {0 1 2 3 4} {
    set width [string length $title]
    foreach row $rows {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set label [string totitle $side][expr {$notch ? " wall of the notch" : " edge"}]
  puts "$label, $axis = [microns $level] um, [llength $pins] pins from $direction:"
  puts ""
  puts $rule
  puts [string trimright [join [lmap title $titles width $widths {format %-*s $width $title}] "  "]]
  puts $rule
  foreach row $rows {
    puts [string trimright [join [lmap value $row width $widths {format %-*s $width $value}] "  "]]
  }
  puts $rule
  puts ""
}
