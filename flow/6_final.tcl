# ============================================================================
# 6_final.tcl    Final database, parasitics and routed timing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

read_corner_libraries

read_db $build_dir/5_2_detail_route.odb
set block [ord::get_db_block]

set reports $build_dir/reports
file mkdir $reports

# ============================================================================
# Row fill
# ============================================================================

# Every row must be covered end to end by cells, taps and fill.
set row_width [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set cell_width [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict incr cell_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
  }
}
set open_rows 0
dict for {y width} $row_width {
  if {![dict exists $cell_width $y] || [dict get $cell_width $y] != $width} {
    incr open_rows
  }
}
if {$open_rows > 0} {
  utl::error FLW 901 "Rows not covered end to end by cells and fill: $open_rows of [dict size $row_width]"
}
utl::info FLW 904 "Every one of [dict size $row_width] rows is covered by cells and fill"

global_connect

# ============================================================================
# Final database
# ============================================================================

# Extraction drops the router's patches, so every layout file is written
# ahead of it.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# The kit has one set of extraction rules, so both corners read the same
# file. Read once for both, the fast corner kept the slow wire delays.
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

set ::clock_tree_built 1
read_sdc $flow_sdc
write_sdc $build_dir/6_final.sdc

# As in repair, the setup paths from test_mode are left out of the figures.
set_false_path -setup -from [get_ports test_mode]

# ============================================================================
# Reports
# ============================================================================

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    utl::info FLW 902 [format "Final %s %s: worst %.1f ps, total %.1f ps" $check $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
  }
}

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
utl::info FLW 903 [format "Standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

report_design_area
report_checks -path_delay max -group_path_count 3 -format end > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 3 -format end > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.txt
