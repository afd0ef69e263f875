# ============================================================================
# check_views_lef.tcl    Abstract against the routed DEF
# ============================================================================

# tclsh scripts/check_views_lef.tcl LEF DEF

if {[llength $argv] != 2} {
  puts "usage: tclsh check_views_lef.tcl LEF DEF"
  exit 2
}
lassign $argv lef_file def_file
set misses {}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# x intervals of a rectilinear outline at height y
proc outline_spans {outline y} {
  set crossings {}
  foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $start x1 y1
    lassign $end x2 y2
    if {$x1 == $x2 && ($y1 - $y) * ($y2 - $y) < 0} {
      lappend crossings $x1
    }
  }
  return [lsort -integer $crossings]
}

# Whether a rectangle lies inside the outline, band by band
proc inside_outline {outline rect} {
  lassign $rect x1 y1 x2 y2
  set levels [list $y1 $y2]
  foreach point $outline {
    set y [lindex $point 1]
    if {$y > $y1 && $y < $y2} {
      lappend levels $y
    }
  }
  set levels [lsort -integer -unique $levels]
  foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
    set covered 0
    foreach {west east} [outline_spans $outline [expr {($low + $high) / 2.0}]] {
      if {$x1 >= $west && $x2 <= $east} {
        set covered 1
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# Outline edges that a rectangle touches, named by the side they face.
# Edges off the bounding box are the walls of the notch.
proc touched_edges {outline box rect} {
  lassign $rect x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  set found {}
  set count [llength $outline]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $outline $i] ax ay
    lassign [lindex $outline [expr {($i + 1) % $count}]] cx cy
    if {$ax == $cx} {
      set low [expr {min($ay, $cy)}]
      set high [expr {max($ay, $cy)}]
      if {($x1 == $ax || $x2 == $ax) && $y1 >= $low && $y2 <= $high} {
        set side [expr {[inside_outline $outline [list [expr {$ax - 1}] $y1 $ax $y2]] ? "east" : "west"}]
        lappend found [expr {$ax == $bx1 || $ax == $bx2 ? $side : "$side notch"}]
      }
    } else {
      set low [expr {min($ax, $cx)}]
      set high [expr {max($ax, $cx)}]
      if {($y1 == $ay || $y2 == $ay) && $x1 >= $low && $x2 <= $high} {
        set side [expr {[inside_outline $outline [list $x1 [expr {$ay - 1}] $x2 $ay]] ? "north" : "south"}]
        lappend found [expr {$ay == $by1 || $ay == $by2 ? $side : "$side notch"}]
      }
    }
  }
  return [lsort -unique $found]
}

# ============================================================================
# Routed DEF
# ============================================================================

# Header and pins only: the DEF ends its PINS section long before its nets.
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
  } elseif {[regexp {^PINS\s+(\d+)\s*;} $line -> declared]} {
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
unset header
set outline {}
foreach {x y} [regexp -all -inline {[-\d]+} $die] {
  lappend outline [list $x $y]
}
if {[llength $outline] == 2} {
  lassign $outline low high
  set outline [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
}
if {[llength $outline] < 4} {
  fail "unreadable DIEAREA '$die'"
}
set xs [lmap point $outline {lindex $point 0}]
set ys [lmap point $outline {lindex $point 1}]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
              [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

set def_pins [dict create]
set def_use [dict create]
foreach statement [lrange [split [regsub -all {\n\s*-\s} "\n$section" "\x01"] "\x01"] 1 end] {
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
  set name [lindex $tokens 0]
  set ports {}
  set shapes {}
  set use SIGNAL
  set index 1
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    switch -- $token {
      + - ; {
        incr index
      }
      NET - DIRECTION {
        incr index 2
      }
      SPECIAL {
        incr index
      }
      USE {
        set use [lindex $tokens [expr {$index + 1}]]
        incr index 2
      }
      PORT {
        if {[llength $shapes]} {
          fail "$name: shapes ahead of their placement"
        }
        incr index
      }
      LAYER {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 9}]] layer a x1 y1 b c x2 y2 d
        set numbers [list $x1 $y1 $x2 $y2]
        if {"$a$b$c$d" ne "()()" || [lsearch -not [lmap value $numbers {string is integer -strict $value}] 1] >= 0} {
          fail "$name: unreadable layer shape in '[string trim $statement]'"
        }
        lappend shapes [list $layer $x1 $y1 $x2 $y2]
        incr index 10
      }
      PLACED - FIXED - COVER {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 5}]] a x y b orient
        if {"$a$b" ne "()" || $orient ni {N S FN FS}} {
          fail "$name: unreadable or unhandled placement in '[string trim $statement]'"
        }
        foreach shape $shapes {
          lassign $shape layer x1 y1 x2 y2
          switch $orient {
            N  {set rect [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]}
            S  {set rect [list [expr {$x - $x2}] [expr {$y - $y2}] [expr {$x - $x1}] [expr {$y - $y1}]]}
            FN {set rect [list [expr {$x - $x2}] [expr {$y + $y1}] [expr {$x - $x1}] [expr {$y + $y2}]]}
            FS {set rect [list [expr {$x + $x1}] [expr {$y - $y2}] [expr {$x + $x2}] [expr {$y - $y1}]]}
          }
          lappend ports [list $layer {*}$rect]
        }
        set shapes {}
        incr index 6
      }
      default {
        fail "$name: unhandled DEF pin keyword '$token'"
      }
    }
  }
  if {[llength $shapes] || ![llength $ports]} {
    fail "$name: pin without placed shapes in $def_file"
  }
  dict set def_pins $name [lsort $ports]
  dict set def_use $name $use
}
if {[dict size $def_pins] != $declared} {
  fail "$def_file declares $declared pins and holds [dict size $def_pins]"
}

# ============================================================================
# Abstract
# ============================================================================

set text [read_file $lef_file]
set tokens [regexp -all -inline {[^\s;]+|;} [regsub -all -line {#.*$} $text {}]]
set lef_pins [dict create]
set obstructions {}
set size {}
set origin {0 0}
set macros 0
set index 0
set pin ""
set in_obs 0
set layer ""

proc dbu {value} {
  global units
  return [expr {round($value * $units)}]
}

while {$index < [llength $tokens]} {
  set token [lindex $tokens $index]
  switch -- $token {
    MACRO {
      incr macros
      incr index 2
    }
    SIZE {
      lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 3}]] width by height
      set size [list [dbu $width] [dbu $height]]
      incr index 4
    }
    ORIGIN {
      set origin [list [dbu [lindex $tokens [expr {$index + 1}]]] [dbu [lindex $tokens [expr {$index + 2}]]]]
      incr index 3
    }
    PIN {
      set pin [lindex $tokens [expr {$index + 1}]]
      if {[dict exists $lef_pins $pin]} {
        fail "$pin: two pins of that name in $lef_file"
      }
      dict set lef_pins $pin {}
      incr index 2
    }
    OBS {
      set in_obs 1
      incr index
    }
    LAYER {
      set layer [lindex $tokens [expr {$index + 1}]]
      incr index 2
    }
    RECT {
      set values [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]]
      if {[lindex $tokens [expr {$index + 5}]] ne ";"
          || [lsearch -not [lmap value $values {string is double -strict $value}] 1] >= 0} {
        fail "unreadable RECT [join $values] in $lef_file"
      }
      lassign [lmap value $values {dbu $value}] x1 y1 x2 y2
      set rect [list [expr {$x1 + [lindex $box 0]}] [expr {$y1 + [lindex $box 1]}] \
                     [expr {$x2 + [lindex $box 0]}] [expr {$y2 + [lindex $box 1]}]]
      if {$in_obs} {
        lappend obstructions [list $layer {*}$rect]
      } elseif {$pin ne ""} {
        dict lappend lef_pins $pin [list $layer {*}$rect]
      } else {
        fail "RECT outside a pin or obstruction in $lef_file"
      }
      incr index 6
    }
    END {
      set next [lindex $tokens [expr {$index + 1}]]
      if {$pin ne "" && $next eq $pin} {
        set pin ""
        incr index 2
      } elseif {$in_obs && $pin eq ""} {
        set in_obs 0
        incr index
      } else {
        incr index
      }
    }
    POLYGON - VIA {
      fail "unhandled $token in $lef_file"
    }
    default {
      incr index
    }
  }
}
if {$macros != 1} {
  fail "$lef_file holds $macros macros, not one"
}
if {$size eq ""} {
  fail "no SIZE in $lef_file"
}

# ============================================================================
# Comparison
# ============================================================================

set box_size [list [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}]]
if {$size ne $box_size} {
  lappend misses "size [join $size { by }] in the abstract, [join $box_size { by }] in the DEF (database units)"
}
if {$origin ne {0 0}} {
  lappend misses "abstract origin [join $origin] is not 0 0"
}

foreach name [lsort [dict keys $def_pins]] {
  if {![dict exists $lef_pins $name]} {
    lappend misses "$name: in the DEF, not in the abstract"
  }
}
set edges [dict create]
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $def_pins $name]} {
    lappend misses "$name: in the abstract, not in the DEF"
    continue
  }
  set shapes [lsort [dict get $lef_pins $name]]
  if {$shapes ne [dict get $def_pins $name]} {
    lappend misses "$name: abstract shapes {$shapes}, DEF shapes {[dict get $def_pins $name]}"
    continue
  }
  if {[dict get $def_use $name] in {POWER GROUND}} {
    continue
  }
  set touched {}
  foreach shape $shapes {
    set touched [lsort -unique [concat $touched [touched_edges $outline $box [lrange $shape 1 end]]]]
  }
  if {[llength $touched] != 1} {
    lappend misses "$name: on edges {$touched}, not on one edge of the outline"
    continue
  }
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  dict lappend edges [list [lindex $touched 0] $layers] $name
}

set notch 0
foreach obstruction $obstructions {
  if {![inside_outline $outline [lrange $obstruction 1 end]]} {
    incr notch
    if {$notch <= 5} {
      lappend misses "obstruction $obstruction leaves the outline"
    }
  }
}
if {$notch > 5} {
  lappend misses "[expr {$notch - 5}] more obstructions leave the outline"
}
if {![llength $obstructions]} {
  lappend misses "no obstruction in the abstract"
}

# ============================================================================
# Report
# ============================================================================

puts "Abstract  $lef_file"
puts "DEF       $def_file"
puts [format "Size      %.3f x %.3f um, %d pins, %d obstruction rectangles" \
  [expr {[lindex $size 0] / double($units)}] [expr {[lindex $size 1] / double($units)}] \
  [dict size $lef_pins] [llength $obstructions]]
puts ""
puts [format "%-14s %-10s %6s" Edge Layers Pins]
foreach key [lsort [dict keys $edges]] {
  lassign $key edge layers
  puts [format "%-14s %-10s %6d" $edge [join $layers ,] [llength [dict get $edges $key]]]
}
puts ""
foreach miss [lrange $misses 0 49] {
  puts "MISS $miss"
}
if {[llength $misses] > 50} {
  puts "MISS ... [expr {[llength $misses] - 50}] more"
}
if {[llength $misses]} {
  puts "FAIL: [llength $misses] differences between the abstract and the DEF"
  exit 1
}
puts "PASS: abstract size, pin shapes, layers and edges equal the DEF, obstructions within the outline"
exit 0
