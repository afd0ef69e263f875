# ============================================================================
# load.tcl    Opening and saving stage databases
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set build_dir  $::env(BUILD_DIR)
set flow_sdc   $::env(FLOW_SDC)

proc read_libraries {} {
  global platform_dir slow_libs macro_lib
  source $platform_dir/liberty_suppressions.tcl
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_liberty $macro_lib
}

# Slow corner for setup and fast corner for hold, for the stages from the
# clock tree on. The fast SIMPLE views carry a few arcs (XOR, XNOR, HA) that
# the slow ones lack, and the slow arcs serve both corners for those cells.
proc read_corner_libraries {} {
  global platform_dir slow_libs macro_lib
  define_corners slow fast
  source $platform_dir/liberty_suppressions.tcl
  suppress_message STA 1111
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib [string map {_SS_ _FF_} $slow_libs] {
    read_liberty -corner fast $lib
  }
  read_liberty -corner slow $macro_lib
  read_liberty -corner fast $macro_lib
}

proc repair_hold {margin} {
  global hold_cells
  set cells [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $cells
}

proc read_physical_libraries {} {
  global tech_lef cell_lefs macro_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
}

proc open_stage {name} {
  global build_dir flow_sdc platform_dir
  read_libraries
  read_db $build_dir/$name.odb
  read_sdc $flow_sdc
  source $platform_dir/setRC.tcl
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc db_inst {name} {
  return [[ord::get_db_block] findInst $name]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Placement blockages along the notch walls, one for each row and gap
# between fixed cells, so that no tap or endcap lies under one. Fill skips
# a blockage, so they are taken out for row fill and put back for any later
# legalizing.
proc add_notch_wall_blockages {} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  foreach strip [notch_wall_boxes] {
    lassign [lmap value $strip {dbu $value}] x0 y0 x1 y1
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1
          || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
        continue
      }
      set low [expr {max($x0, [$row_box xMin])}]
      set high [expr {min($x1, [$row_box xMax])}]
      set cuts {}
      foreach box $fixed {
        lassign $box a0 b0 a1 b1
        if {$b0 < [$row_box yMax] && $b1 > [$row_box yMin] && $a0 < $high && $a1 > $low} {
          lappend cuts [list $a0 $a1]
        }
      }
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut a0 a1
        if {$a0 > $low} {
          odb::dbBlockage_create $block $low [$row_box yMin] $a0 [$row_box yMax]
          incr count
        }
        set low [expr {max($low, $a1)}]
      }
      if {$low < $high} {
        odb::dbBlockage_create $block $low [$row_box yMin] $high [$row_box yMax]
        incr count
      }
    }
  }
  return $count
}

proc remove_notch_wall_blockages {} {
  set block [ord::get_db_block]
  set strips [lmap strip [notch_wall_boxes] {lmap value $strip {dbu $value}}]
  set found {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach strip $strips {
      lassign $strip x0 y0 x1 y1
      if {![$blockage isSystemReserved] && [$box xMin] >= $x0 && [$box xMax] <= $x1
          && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        lappend found $blockage
        break
      }
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 11 "No notch wall blockage found"
  }
  foreach blockage $found {
    odb::dbBlockage_destroy $blockage
  }
  return [llength $found]
}
