# ============================================================================
# floorplan_bad.tcl    Placed database broken for the floorplan check
# ============================================================================

# Run from the project root after make place:
#   openroad -exit -no_init tests/cases/floorplan_bad.tcl
#   PLACED_DB=build/romblon_psf/floorplan_bad.odb \
#     openroad -exit -no_init scripts/check_floorplan.tcl
# The check must fail on the notch, the notch walls, the macro orientation
# and the datapath.

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/romblon_psf"}]
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# One SRAM mirrored about the x axis
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}

# One P4 register moved into the notch and another against its west wall
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_superframe_assembler.* [$inst getName]]
      && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
[lindex $registers 0] setLocation 150000 80000
[lindex $registers 1] setLocation [expr {round(($neck_x - 1.0) * 1000)}] 80190

write_db $build_dir/floorplan_bad.odb
