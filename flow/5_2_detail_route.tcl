# ============================================================================
# 5_2_detail_route.tcl    Row fill and detailed routing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings_route.tcl]

read_libraries
read_db $build_dir/5_1_global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

set reports $build_dir/reports
file mkdir $reports

if {![grt::have_routes]} {
  utl::error FLW 801 "No global route in 5_1_global_route.odb"
}

# ============================================================================
# Row fill
# ============================================================================

remove_notch_wall_blockages
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Detailed route
# ============================================================================

if {$detail_route_last_pass < 0} {
  utl::warn FLW 804 "Development run: detailed routing skipped"
} else {
  if {$detail_route_last_pass < 64} {
    utl::warn FLW 805 "Development run: detailed routing stops after pass $detail_route_last_pass"
  }
  detailed_route -droute_end_iter $detail_route_last_pass \
    -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
  utl::info FLW 802 "Router violations after the last pass: [drt::detailed_route_num_drvs]"
}
check_antennas -report_file $reports/5_2_antennas.txt

save_stage 5_2_detail_route
report_design_area
