# ============================================================================
# views.tcl    Hand-off views of the routed block
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

set stage   $::env(VIEWS_STAGE)
set mode    $::env(VIEW_MODE)
set corner  $::env(VIEW_CORNER)
set views   $build_dir/views
file mkdir $views

# One corner for each session
source $platform_dir/liberty_suppressions.tcl
if {$corner eq "fast"} {
  set libs [string map {_SS_ _FF_} $slow_libs]
} else {
  set libs $slow_libs
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# ============================================================================
# Abstract, netlist and parasitics
# ============================================================================

# Taps, fill and decap have no timing view, so the netlist leaves them out.
if {$mode eq "all"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef

  # The abstract blocks each layer over the whole bounding box, notch
  # included. Each of those boxes is cut down to the L, so that the top can
  # place and route the neighbour in the notch.
  set box [format "RECT  0 0 %g %g ;" $outline_width $outline_height]
  set l_boxes [format "RECT  0 0 %g %g ;\n     RECT  %g 0 %g %g ;" \
    $neck_x $outline_height $neck_x $outline_width $neck_y]
  set file [open $views/$design_name.lef]
  set text [read $file]
  close $file
  set cuts [regsub -all [string map {. \\. ( \\( ) \\)} $box] $text $l_boxes text]
  if {$cuts == 0} {
    utl::error FLW 973 "No layer box of the whole outline in the abstract"
  }
  set file [open $views/$design_name.lef w]
  puts -nonewline $file $text
  close $file

  set physical {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] && $name ni $physical} {
      lappend physical $name
    }
  }
  write_verilog -remove_cells $physical $views/$design_name.v
  file copy -force $build_dir/$stage.spef $views/$design_name.spef
  utl::info FLW 971 "Wrote the abstract, netlist and parasitics of $stage"
  exit
}

# ============================================================================
# Timing model and constraints of one mode
# ============================================================================

read_spef $build_dir/$stage.spef
set ::clock_tree_built 1

# The model is written without the input driving cell, because
# write_timing_model would count that cell into every arc from an input.
# set_driving_cell is therefore disabled while the mode is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name \
  $views/${design_name}_${mode}_$corner.lib
if {$corner eq "slow"} {
  write_sdc $views/${design_name}_$mode.sdc
}
utl::info FLW 972 "Wrote the $corner timing model of $mode from $stage"
