# ============================================================================
# 2_2_macros.tcl    SRAM array in the north-west corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

open_stage 2_1_floorplan
set block [ord::get_db_block]

# ============================================================================
# Macros by query
# ============================================================================

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {![string match $macro_pattern $name] || ![regexp {u_sram_(\d+)} $name -> index]} {
    utl::error FLW 201 "SRAM $name does not match $macro_pattern"
  }
  dict set macros $index $inst
}
set slot_count [llength [join $macro_columns]]
if {[dict size $macros] != $slot_count} {
  utl::error FLW 202 "Found [dict size $macros] SRAMs for $slot_count slots"
}

# ============================================================================
# Array
# ============================================================================

# Columns from the ingress strip east, macros from the north edge down. The
# macro pins land on M4 tracks when the origin is on the 0.048 um M4 pitch.
set master [[lindex [dict values $macros] 0] getMaster]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]
set m4_pitch 0.048

set x [snap [expr {$core_margin + $ingress_strip + $macro_halo}] $site_width]
set channels {}
foreach column $macro_columns {
  set row 0
  foreach index $column {
    set y [expr {$outline_height - ($row + 1) * $macro_height}]
    set y [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]
    set inst [dict get $macros $index]
    $inst setOrient $macro_orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    utl::info FLW 203 [format "%-36s %-2s at (%7.3f, %7.3f)" [$inst getName] $macro_orientation $x $y]
    incr row
  }
  lappend channels [list [expr {$x + $macro_width}] $y]
  set x [expr {ceil(($x + $macro_width + $channel_width) / $site_width - 1e-6) * $site_width}]
}

# ============================================================================
# Channels
# ============================================================================

# Each column's pin channel is kept free of cells during global placement,
# down to the foot of the column. The last one is the datapath's pin access.
set array_bottom [dbu $outline_height]
foreach inst [dict values $macros] {
  set array_bottom [expr {min($array_bottom, [[$inst getBBox] yMin])}]
}
set halo [dbu $macro_halo]
foreach channel $channels {
  lassign $channel channel_x foot
  set west [dbu $channel_x]
  set east [expr {$west + [dbu $channel_width]}]
  set blockage [odb::dbBlockage_create $block $west [expr {[dbu $foot] - $halo}] \
    $east [dbu [expr {$outline_height - $core_margin}]]]
  $blockage setMaxDensity $channel_density
  utl::info FLW 204 [format "Channel %.2f to %.2f um from y = %.2f at %d%% density" \
    [um $west] [um $east] $foot $channel_density]
}

# Ingress strip: the ingress registers and port buffers fill about a third
# of it. The cap keeps datapath cells out, whose nets would cross the
# macros, where only M6 is free.
set array_west [dbu $outline_height]
foreach inst [dict values $macros] {
  set array_west [expr {min($array_west, [[$inst getBBox] xMin])}]
}
set blockage [odb::dbBlockage_create $block [dbu $core_margin] [expr {$array_bottom - $halo}] \
  [expr {$array_west - $halo}] [dbu [expr {$outline_height - $core_margin}]]]
$blockage setMaxDensity $strip_density
utl::info FLW 205 [format "Ingress strip %.2f to %.2f um at %d%% density" \
  $core_margin [um [expr {$array_west - $halo}]] $strip_density]

save_stage 2_2_macros
