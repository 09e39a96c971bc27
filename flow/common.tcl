# Shared preamble of the OpenROAD stages

source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $thread_count

set tech_lef $platform/lef/sg13g2_tech.lef
set lefs [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef \
  $platform/lef/$sram_master.lef \
  $::env(PHY_LEF)]
set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $::env(SRAM_SLOW_LIB) \
  $::env(PHY_SLOW_LIB)]

proc read_libraries {} {
  global tech_lef lefs slow_libs
  read_lef $tech_lef
  foreach lef $lefs { read_lef $lef }
  foreach lib $slow_libs { read_liberty $lib }
}

proc load_stage {name} {
  global build
  read_libraries
  read_db $build/$name
}

# Liberty by corner, for the stages that repair and report more than one
set corner_libs [dict create \
  slow $slow_libs \
  typ [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $::env(SRAM_TYP_LIB) \
    $::env(PHY_TYP_LIB)] \
  fast [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $::env(SRAM_FAST_LIB) \
    $::env(PHY_FAST_LIB)]]

proc load_stage_corners {name corners} {
  global build tech_lef lefs corner_libs
  read_lef $tech_lef
  foreach lef $lefs { read_lef $lef }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
  }
  read_db $build/$name
}

# Cells that the mode constraints name are kept, so that no repair removes them.
proc read_constraints {} {
  global constraint_cells
  if {$::env(SDC_FILE) ne ""} {
    read_sdc $::env(SDC_FILE)
  }
  foreach name $constraint_cells { set_dont_touch [get_cells $name] }
}

# Timing after the tree: the SDC again, now that its budgets can follow the
# built tree, and every clock propagated.
proc read_constraints_built {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

proc save_stage {name} {
  global build
  write_db $build/$name.tmp
  file rename -force $build/$name.tmp $build/$name
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# The L-shaped core: the core box less the PHY quadrant and its keep-out. The
# core box is snapped as initialize_floorplan does, to the site width across
# and the row height up.
proc l_geometry {{die ""}} {
  global die_side core_margin phy_keepout
  if {$die eq ""} { set die $die_side }
  set site 0.48
  set row 3.78
  set x0 [expr {ceil($core_margin / $site - 1e-6) * $site}]
  set y0 [expr {ceil($core_margin / $row - 1e-6) * $row}]
  set x1 [expr {$x0 + floor(($die - $core_margin - $x0) / $site + 1e-6) * $site}]
  set y1 [expr {$y0 + floor(($die - $core_margin - $y0) / $row + 1e-6) * $row}]
  set corner [expr {$die / 2.0 + $phy_keepout}]
  set area [expr {($x1 - $x0) * ($y1 - $y0) - ($corner - $x0) * ($corner - $y0)}]
  return [dict create core_x0 $x0 core_y0 $y0 core_x1 $x1 core_y1 $y1 \
    corner $corner area $area]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

# standard-cell area, leaving out pads, macros, the PHY and I/O fill
proc cell_area {{block ""}} {
  if {$block eq ""} { set block [ord::get_db_block] }
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr count
    }
  }
  return [list $count $area]
}
