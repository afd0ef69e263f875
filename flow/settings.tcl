# ============================================================================
# settings.tcl    Physical flow settings of romblon_psf by stage
# ============================================================================

set design_name  romblon_psf

# ============================================================================
# Kit
# ============================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set site_name     asap7sc7p5t
set site_width    0.054
set row_height    0.270

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef  $platform_dir/lef/fakeregfile_128x64.lef

# Slow corner only: SS, 0.63 V, 100 C
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
set macro_lib  $platform_dir/lib/NLDM/fakeregfile_128x64.lib

set tap_master    TAPCELL_ASAP7_75t_L
set tie_hi        TIEHIx1_ASAP7_75t_L
set tie_lo        TIELOx1_ASAP7_75t_L
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# The kit's delay cells, barred above with the other fractional-drive cells,
# are freed for hold repair only. Most hold buffers sit on the ingress
# inputs and the SRAM write data (run r05), where one delay cell takes the
# place of a chain of BUFx2.
set hold_cells    {HB*_ASAP7_75t_R}

# ============================================================================
# Outline
# ============================================================================

# L outline: the west half and the south leg of a 2:1 box, whose north-east
# quarter is the notch kept for the FEC encoder. The height is a multiple of
# both the row height and the M4 pitch (2.16 um), and the outline is the one
# fixed at RTL freeze. The core keeps one row from the die edge, because
# pdngen drops the vias of a rail on the die edge.
set outline_height  105.84
set outline_width   [expr {2 * $outline_height}]
set neck_x          [expr {$outline_width / 2}]
set neck_y          [expr {$outline_height / 2}]
set core_margin     0.27

proc l_shape {inset} {
  global outline_width outline_height neck_x neck_y
  set east  [expr {$outline_width - $inset}]
  set north [expr {$outline_height - $inset}]
  set neck_east  [expr {$neck_x - $inset}]
  set neck_north [expr {$neck_y - $inset}]
  return [list $inset $inset  $east $inset  $east $neck_north \
               $neck_east $neck_north  $neck_east $north  $inset $north]
}
set die_outline   [l_shape 0.0]
set core_outline  [l_shape $core_margin]
set notch  [list $neck_x $neck_y $outline_width $outline_height]

# No cell is placed within this distance of the notch walls. A cell against
# a wall leaves its pins' wiring 10 nm from the notch obstruction, which the
# router then crowds against the M2 spacing rule (run r05).
set notch_wall_keepout  1.08

proc notch_wall_boxes {} {
  global neck_x neck_y outline_width outline_height core_margin notch_wall_keepout
  set wall_x [expr {$neck_x - $core_margin}]
  set wall_y [expr {$neck_y - $core_margin}]
  return [list \
    [list [expr {$wall_x - $notch_wall_keepout}] [expr {$wall_y - $notch_wall_keepout}] \
          $wall_x [expr {$outline_height - $core_margin}]] \
    [list $wall_x [expr {$wall_y - $notch_wall_keepout}] \
          [expr {$outline_width - $core_margin}] $wall_y]]
}

# Standard cells and SRAMs over the L core area, from the scan netlist,
# within 45% and 51%
set utilization_target  48.0
set utilization_band    3.0

# ============================================================================
# Macros
# ============================================================================

set macro_master   fakeregfile_128x64
set macro_pattern  {u_elastic_buffer.u_sram_*.u_macro}

# Columns west to east, each listed from the north edge down. Every macro
# is in MY, so its pins face east, and the SRAMs are stacked in the bit
# order of the word, which the shifters then keep along y.
set macro_orientation  MY
set macro_columns {
  {5 2 0}
  {6 3 1}
  {7 4}
}

# A channel east of each column takes that column's pins. Write data
# arrives over the column on M6 and read data leaves over the next column,
# so the channel carries vias and hold buffers, not buses.
set macro_halo        1.08
set channel_width     4.32
set channel_density   0
set strip_density    35
set ingress_strip    10.80

# ============================================================================
# Pins
# ============================================================================

# Edges: west 521 ingress pins, east of the south leg 580 egress pins,
# south 124 control pins. The notch edges and the north edge have none.
set pin_layers(west)   {M4 M6}
set pin_layers(east)   {M4 M6}
set pin_layers(south)  {M5 M7}
set pin_depth          0.240

# Edge gap from a pin to a strap, and the tracks from a pin to the next
# one of its layer
set pin_clearance      0.100
set pin_tracks         2

# Track grids (offset, pitch) of the pin layers, from make_tracks
set track(M4)  {0.012 0.048}
set track(M5)  {0.012 0.048}
set track(M6)  {0.016 0.064}
set track(M7)  {0.016 0.064}

# South edge, west to east: test, clocks and resets just west of the inner
# corner, APB under the south leg
set south_clock_center  [expr {$neck_x - 8.0}]
set south_apb_start     [expr {$neck_x + 2.0}]
set south_pin_step      0.384

# ============================================================================
# Power grid
# ============================================================================

# The routed block draws 90 mW in the sustained FUNC_HI workload, 128 mA per
# rail at 0.7 V, where 40 mW had been estimated. With M7 straps every 16.2 um
# the drop reached 21.4 mV on VSS against 21 mV (3%), over the SRAM columns
# and along the south edge (run r05). Straps every 8.1 um halve both the M6
# run to the nearest strap and the current in each strap. M7 carries under
# 5% of the signal wiring, so the tracks are free.
set rail_width      0.018
set m5_width        0.120
set m5_spacing      0.072
set m5_pitch        5.400
set m5_offset       1.000
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        5.400
set m6_offset       0.513
set m7_width        0.544
set m7_spacing      0.192
set m7_pitch        8.100
set m7_offset       2.000
set macro_m5_width  0.120
set macro_m5_pitch  2.700

# The M5 offset keeps the last strap pair 4.7 um from the east edge. At
# 0.3 um its via stacks onto the rails left M4 pads 26 nm from the east M4
# pins, which breaks the deck's 40 nm end spacing (M4.S.2, run r07).

# V6 cuts at the default pitch break the deck's 45 nm spacing.
set m6_m7_cut_pitch  {0.08 0.08}

# ============================================================================
# Routing
# ============================================================================

# Signals stay within M1 to M7, and M1 is left to the cells' own pins.
set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M4

# Share of each layer's tracks that the global router keeps free for the
# detailed router, in placement as in routing
set route_adjustment   0.25

# ============================================================================
# Placement
# ============================================================================

set place_density      0.62
set place_routability  0

# Units by side of the neck. The datapath R0 to P4 stays in the west half,
# and the merged P4 word is the widest bus across the neck. Stages listed
# under south_stages would be placed in the south leg instead.
set west_units     {u_ingress u_elastic_buffer u_gearbox u_pad_insert u_superframe_assembler}
set west_stages    {u_gearbox.* u_pad_insert.* u_superframe_assembler.*}
set south_stages   {}

# Side of a register, clock gate or macro
proc unit_side {name} {
  global west_units south_stages
  foreach pattern $south_stages {
    if {[string match $pattern $name]} {
      return south
    }
  }
  foreach unit $west_units {
    if {[string match "$unit.*" $name]} {
      return west
    }
  }
  return south
}

# Side of a datapath register, empty outside the datapath
proc datapath_side {name} {
  global west_stages south_stages
  foreach pattern $south_stages {
    if {[string match $pattern $name]} {
      return south
    }
  }
  foreach pattern $west_stages {
    if {[string match $pattern $name]} {
      return west
    }
  }
  return ""
}

# Clock roots: one gate per source and one OR3 at every root and branch
set clock_root_patterns  {*root_or.u_or *branch_or.u_or}
set clock_gate_cell      ICGx2_ASAP7_75t_L
set clock_or_cell        OR3x2_ASAP7_75t_L

# Scan: DFFHQN becomes SDFH of the same strength and threshold. Flops that
# stay non-scan are matched by these patterns. The reset synchronizers map
# to DFFASRHQN and are not swapped at all.
set scan_chains        16
set non_scan_patterns  {}
