# ============================================================================
# 2_4_power.tcl    Taps, endcaps and the power grid
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 2_3_pins

# ============================================================================
# Taps and endcaps
# ============================================================================

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Notch walls, clear of the taps and endcaps
set wall_blockages [add_notch_wall_blockages]
utl::info FLW 404 [format "Cells kept %.2f um off the notch walls by %d blockages" \
  $notch_wall_keepout $wall_blockages]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The block's supply pins are the M7 straps, where the M8 straps above cross
# them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ============================================================================
# SRAM grids
# ============================================================================

# M5 straps across the macros' M4 supply bars, joined to the core M6 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch \
  -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 401 "The $net grid has unconnected shapes or cells"
  }
}

# ============================================================================
# Pins clear of the straps
# ============================================================================

# The straps end one row inside the die, about 20 nm from the pins of the
# same layer, which breaks the spacing rule wherever a pin lies under a
# strap. The pin slots already leave the straps out, and any pin that a
# strap still reaches moves along its edge, one track at a time, to the
# nearest place clear of straps and other pins of its layer.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc layer_shapes {layer} {
  global block
  set shapes {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

proc overlaps {box shapes margin} {
  lassign $box x0 y0 x1 y1
  foreach shape $shapes {
    lassign $shape a0 b0 a1 b1
    if {$x0 - $margin < $a1 && $a0 < $x1 + $margin && $y0 - $margin < $b1 && $b0 < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] \
        [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set margin [expr {round($pin_clearance * $microns)}]
set moved 0
dict for {layer pins} $pin_boxes {
  set straps [layer_shapes $layer]
  if {[llength $straps] == 0} {
    continue
  }
  lassign $track($layer) track_offset track_pitch
  set step [expr {round($track_pitch * $microns)}]
  set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
  set pin_gap [expr {$pin_tracks * $step - $width - 1}]
  foreach pin $pins {
    lassign $pin name x0 y0 x1 y1
    if {![overlaps [list $x0 $y0 $x1 $y1] $straps $margin]} {
      continue
    }
    set others {}
    foreach other [dict get $pin_boxes $layer] {
      if {[lindex $other 0] ne $name} {
        lappend others [lrange $other 1 4]
      }
    }
    # Edge extent: the south edge runs the full width, the east edge only
    # the south leg.
    set along_x [expr {$y0 == 0}]
    if {$along_x} {
      set edge_end [dbu $outline_width]
    } elseif {$x0 == 0} {
      set edge_end [dbu $outline_height]
    } else {
      set edge_end [dbu $neck_y]
    }
    set clear 0
    for {set shift 1} {$shift < 200} {incr shift} {
      set delta [expr {($shift % 2 ? 1 : -1) * (($shift + 1) / 2) * $step}]
      set box [expr {$along_x ? [list [expr {$x0 + $delta}] $y0 [expr {$x1 + $delta}] $y1]
                              : [list $x0 [expr {$y0 + $delta}] $x1 [expr {$y1 + $delta}]]}]
      lassign $box a0 b0 a1 b1
      set on_edge [expr {$along_x ? $a0 >= 0 && $a1 <= $edge_end : $b0 >= 0 && $b1 <= $edge_end}]
      if {$on_edge && ![overlaps $box $straps $margin] && ![overlaps $box $others $pin_gap]} {
        set clear 1
        break
      }
    }
    if {!$clear} {
      utl::error FLW 403 "No place for $name on $layer clear of the straps within 100 tracks"
    }
    lassign $box x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -placed_status \
      -location [list [expr {($x0 + $x1) / 2.0 / $microns}] [expr {($y0 + $y1) / 2.0 / $microns}]] \
      -pin_size [list [expr {double($x1 - $x0) / $microns}] [expr {double($y1 - $y0) / $microns}]]
    dict set pin_boxes $layer [lmap other [dict get $pin_boxes $layer] {
      expr {[lindex $other 0] eq $name ? [concat [list $name] $box] : $other}
    }]
    incr moved
  }
}
utl::info FLW 402 "Pins moved clear of the straps: $moved"

save_stage 2_4_power
