# ============================================================================
# 2_3_pins.tcl    Ports on the west, east and south edges
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 2_2_macros
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Strap pairs of each layer that cross a pin edge, as (offset, pitch,
# width, spacing) from the core edge, the way the power grid lays them
set straps(M5)  [list $m5_offset $m5_pitch $m5_width $m5_spacing]
set straps(M6)  [list $m6_offset $m6_pitch $m6_width $m6_spacing]
set straps(M7)  [list $m7_offset $m7_pitch $m7_width $m7_spacing]

# Pin centres that a strap pair keeps out, along the edge, as {low high}
proc strap_bands {layer width} {
  global straps core_margin outline_width pin_clearance
  if {![info exists straps($layer)]} {
    return {}
  }
  lassign $straps($layer) offset pitch strap_width spacing
  set reach [expr {$pin_clearance + $width / 2.0}]
  set bands {}
  for {set center [expr {$core_margin + $offset}]} {$center < $outline_width} {set center [expr {$center + $pitch}]} {
    lappend bands [list [expr {$center - $strap_width / 2.0 - $reach}] \
                        [expr {$center + $strap_width * 1.5 + $spacing + $reach}]]
  }
  return $bands
}

# Places pins in the given order along one edge, layers alternating. Each
# pin goes to the first track of its layer at or after its even position
# that is clear of the straps and of the pin before it on that layer. The
# push from a strap dies out within a few pins, because the even step is
# wider than the pin_tracks that two pins of one layer need.
proc place_edge {edge names start step end} {
  global pin_layers track pin_depth tech outline_width pin_tracks
  set layers $pin_layers($edge)
  foreach layer $layers {
    set last($layer) -1e9
  }
  set position $start
  set count 0
  foreach name $names {
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    lassign $track($layer) offset pitch
    set width [um [[$tech findLayer $layer] getWidth]]
    set slot [expr {max($position, $last($layer) + $pin_tracks * $pitch)}]
    foreach band [strap_bands $layer $width] {
      lassign $band low high
      if {$slot > $low && $slot < $high} {
        set slot $high
      }
    }
    set on_track [expr {$offset + ceil(($slot - $offset) / $pitch - 1e-6) * $pitch}]
    foreach band [strap_bands $layer $width] {
      lassign $band low high
      if {$on_track > $low && $on_track < $high} {
        set on_track [expr {$offset + ceil(($high - $offset) / $pitch - 1e-6) * $pitch}]
      }
    }
    if {$on_track > $end} {
      utl::error FLW 302 [format "No slot for %s on the %s edge: %.3f um is past its end at %.3f um" \
        $name $edge $on_track $end]
    }
    set last($layer) $on_track
    switch $edge {
      west  { set location [list [expr {$pin_depth / 2}] $on_track]
              set size [list $pin_depth $width] }
      east  { set location [list [expr {$outline_width - $pin_depth / 2}] $on_track]
              set size [list $pin_depth $width] }
      south { set location [list $on_track [expr {$pin_depth / 2}]]
              set size [list $width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    set position [expr {$position + $step}]
    incr count
  }
  return $position
}

# ============================================================================
# West: ingress
# ============================================================================

# Each data pin sits in the order of the write-data pin that its bit
# reaches, from the south up, so the ingress registers lie on the way to
# their SRAM. Three columns share each height, so their bits interleave.
set ordered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  regexp {u_sram_(\d+)} [$inst getName] -> index
  for {set bit 0} {$bit < 64} {incr bit} {
    set box [[$inst findITerm "wdata_in\[$bit\]"] getBBox]
    set data_bit [expr {64 * $index + $bit}]
    lappend ordered [list [$box yMin] [$box xMin] "otn_data\[$data_bit\]"]
  }
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
set ingress_data [lmap entry $ordered {lindex $entry 2}]

set ingress_control {otn_valid}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend ingress_control "otn_tag\[$bit\]"
}

set west_pins [concat $ingress_control $ingress_data]
set west_step [expr {($outline_height - 1.0) / [llength $west_pins]}]
place_edge west $west_pins 0.5 $west_step [expr {$outline_height - 0.5}]

# ============================================================================
# East of the south leg: egress
# ============================================================================

# Nine pins a byte (mb_data[8j+7:8j], mb_start[j]) from the south, with the
# valid, credit and rate pins in the middle.
set egress {}
for {set byte 0} {$byte < 64} {incr byte} {
  if {$byte == 32} {
    lappend egress mb_valid mb_credit mb_rate_sel mb_rate_ack
  }
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend egress "mb_data\[$bit\]"
  }
  lappend egress "mb_start\[$byte\]"
}
set east_step [expr {($neck_y - 1.0) / [llength $egress]}]
place_edge east $egress 0.5 $east_step [expr {$neck_y - 0.5}]

# ============================================================================
# South: test, clocks and resets, APB
# ============================================================================

set test {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend test "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend test test_mode scan_en

set clocks {rst_otn_n clk_otn scan_clk clk_a clk_b rst_core_n pclk presetn}

set apb {psel penable pwrite pready pslverr irq}
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit < 12} {
    lappend apb "paddr\[$bit\]"
  }
  lappend apb "pwdata\[$bit\]" "prdata\[$bit\]"
}

set clock_step 1.0
set clock_start [expr {$south_clock_center - $clock_step * ([llength $clocks] - 1) / 2.0}]
set south_end [expr {$outline_width - 0.5}]
place_edge south $test [expr {$clock_start - $clock_step - [llength $test] * $south_pin_step}] \
  $south_pin_step $clock_start
place_edge south $clocks $clock_start $clock_step $south_apb_start
place_edge south $apb $south_apb_start $south_pin_step $south_end

# ============================================================================
# Every port placed
# ============================================================================

set missing {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 301 "Ports without a pin: [lrange $missing 0 20]"
}

save_stage 2_3_pins
