# ============================================================================
# 2_1_floorplan.tcl    Scan flops and the L outline
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_physical_libraries
read_verilog $build_dir/1_synth.v
link_design $design_name
read_sdc $flow_sdc

set block [ord::get_db_block]
set db [ord::get_db]

# ============================================================================
# Scan flops
# ============================================================================

# SDFH has the pins of DFFHQN plus SE and SI, so swapMaster refuses it. Each
# flop is rebuilt under its own name, and SI is connected when the chains are
# stitched after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> strength vt]} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $non_scan_patterns {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${strength}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 101 "Scan flops swapped: $swapped"

# ============================================================================
# Outline and rows
# ============================================================================

initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# The router sees the bounding box, so every routing layer is obstructed
# over the notch to keep wires out of the encoder's area. The obstruction
# also covers the core margin along the notch walls, up to 50 nm from the
# core edge, where the rails and straps end. Left open, that strip drew the
# router's vertical wires, and their stubs ended against the notch (four M4
# and M6 spacing markers at the neck's west wall after detailed routing).
set notch_wall_gap 0.05
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set notch_x0 [expr {$notch_x0 - $core_margin + $notch_wall_gap}]
set notch_y0 [expr {$notch_y0 - $core_margin + $notch_wall_gap}]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[[$db getTech] findLayer $max_routing_layer] getRoutingLevel]} {
    odb::dbObstruction_create $block $layer [dbu $notch_x0] [dbu $notch_y0] [dbu $notch_x1] [dbu $notch_y1]
  }
}

# ============================================================================
# Utilization over the L
# ============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area 0.0
foreach {x0 y0} $core_outline {x1 y1} [concat [lrange $core_outline 2 end] [lrange $core_outline 0 1]] {
  set l_area [expr {$l_area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
utl::info FLW 102 [format "Cells %.1f um2, SRAMs %.1f um2, L %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $l_area $utilization]

save_stage 2_1_floorplan
