# ============================================================================
# pin_order.tcl    Pin order table of the interface sheet
# ============================================================================

# tclsh scripts/pin_order.tcl [-summary] DEF > pin_order.rst
#
# Pins are listed edge by edge, west and east from south to north, south
# and north from west to east, each with its layer and the centre of its
# shape along the edge. -summary gives one row for each group of bus pins
# between single pins, and one for each single pin, with the centres of
# the first and last pin: the page of the interface sheet.

set summary [expr {[lindex $argv 0] eq "-summary"}]
if {[llength $argv] != 1 + $summary} {
  puts stderr "usage: tclsh pin_order.tcl \[-summary\] DEF"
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

proc single_rows {pins} {
  return [lmap pin $pins {
    lassign $pin along name layer
    list $name $layer [microns $along]
  }]
}

# ============================================================================
# Summary
# ============================================================================

# Bits as ranges: 0:7, 9, 12:15
proc bit_ranges {bits} {
  set bits [lsort -integer -unique $bits]
  set parts {}
  set low [lindex $bits 0]
  set high $low
  foreach bit [concat [lrange $bits 1 end] {{}}] {
    if {$bit ne "" && $bit == $high + 1} {
      set high $bit
      continue
    }
    lappend parts [expr {$low == $high ? $low : "$low:$high"}]
    set low $bit
    set high $bit
  }
  return [join $parts ", "]
}

# Order of a bus's bits along the edge: the largest distance by which a
# bit lies before a lower bit, in database units
proc bit_order {members} {
  set worst 0
  set reach ""
  foreach member [lsort -integer -index 0 $members] {
    lassign $member bit along
    if {$reach ne "" && $reach - $along > $worst} {
      set worst [expr {$reach - $along}]
    }
    set reach [expr {$reach eq "" ? $along : max($reach, $along)}]
  }
  return $worst
}

# A group closes at a single pin, or where a new bus starts once every bus
# of the group has all its pins of the edge in it.
proc summary_rows {pins} {
  global units
  set totals {}
  foreach pin $pins {
    lassign [bus_bit [lindex $pin 1]] bus bit
    if {$bit ne ""} {
      dict incr totals $bus
    }
  }
  set rows {}
  set group {}
  foreach pin [concat $pins {{}}] {
    set bus ""
    set bit ""
    if {$pin ne ""} {
      lassign $pin along name layer
      lassign [bus_bit $name] bus bit
    }
    set close [expr {$pin eq "" || $bit eq ""}]
    if {!$close && [llength $group]} {
      set counts {}
      foreach member $group {
        dict incr counts [lindex [bus_bit [lindex $member 1]] 0]
      }
      if {![dict exists $counts $bus]} {
        set complete 1
        dict for {name count} $counts {
          if {$count != [dict get $totals $name]} {
            set complete 0
          }
        }
        set close $complete
      }
    }
    if {$close && [llength $group]} {
      set buses {}
      set layers {}
      foreach member $group {
        lassign $member member_along member_name member_layer
        lassign [bus_bit $member_name] member_bus member_bit
        dict lappend buses $member_bus [list $member_bit $member_along]
        if {$member_layer ni $layers} {
          lappend layers $member_layer
        }
      }
      set names {}
      set orders {}
      dict for {member_bus members} $buses {
        lappend names "${member_bus}\[[bit_ranges [lmap member $members {lindex $member 0}]]\]"
        set worst [bit_order $members]
        set order [expr {$worst == 0 ? "ascending" :
          [expr {$worst <= 5 * $units ? "ascending within [microns $worst] um" : "mixed"}]}]
        lappend orders [expr {[dict size $buses] > 1 ? "$member_bus $order" : $order}]
      }
      lappend rows [list [join $names ", "] [llength $group] [join [lsort $layers] ", "] \
        [microns [lindex $group 0 0]] \
        [expr {[llength $group] > 1 ? [microns [lindex $group end 0]] : "-"}] [join $orders "; "]]
      set group {}
    }
    if {$pin eq ""} {
      break
    }
    if {$bit eq ""} {
      lappend rows [list $name 1 $layer [microns $along] - -]
    } else {
      lappend group $pin
    }
  }
  return $rows
}

# ============================================================================
# Table
# ============================================================================

# PIN_ORDER_RUN names the run of the DEF in the text.
set source [expr {[info exists env(PIN_ORDER_RUN)] ? "the routed DEF of run $env(PIN_ORDER_RUN)"
                  : "the routed DEF [file tail $def_file]"}]
set titles {Pins Count Layers {First (um)} {Last (um)}}
if {$summary} {
  set titles {Pins Count Layers {First (um)} {Last (um)} {Bit order}}
  puts ".. Generated by scripts/pin_order.tcl -summary (make pin-order) from $source"
  puts ""
  puts "One row for each group of bus pins between single pins, and one for each"
  puts "single pin, from $source. Positions are the centres of the first"
  puts "and last pin along the edge, in um. A bit order 'ascending within D um'"
  puts "means that no bit lies more than D um before a lower bit of its bus."
  puts "The Romblon-PSF Pin Order gives every pin."
} else {
  set titles {Pin Layer {Centre (um)}}
  set heading "Romblon-PSF Pin Order"
  set rule [string repeat = [string length $heading]]
  puts ".. Generated by scripts/pin_order.tcl (make pin-order) from $source"
  puts ""
  puts $rule
  puts $heading
  puts $rule
  puts ""
  puts "Every pin of each edge in order, with its layer and the coordinate of its"
  puts "centre along the edge, in um, from $source."
}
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
  set rows [expr {$summary ? [summary_rows $pins] : [single_rows $pins]}]

  set widths {}
  foreach title $titles column [lrange {0 1 2 3 4 5} 0 [expr {[llength $titles] - 1}]] {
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
