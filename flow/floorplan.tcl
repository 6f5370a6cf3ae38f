source flow/common.tcl
source flow/$level/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs $block_lefs] {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $level
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use_cells

# outline, macros, blockages and pins
source flow/$level/floorplan.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# rows under hard blockages
# a level may keep rows blocked for placement, and those rows give up their taps and end caps
set block [ord::get_db_block]
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc inside_blockage {box blocked} {
  foreach area $blocked {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
      return 1
    }
  }
  return 0
}
set removed 0
if {[llength $blocked] > 0} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" || ![[$inst getMaster] isCore]} {
      continue
    }
    if {[$inst isFixed] && [inside_blockage [$inst getBBox] $blocked]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    if {[inside_blockage [$row getBBox] $blocked]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
puts "rows under blockages: $removed"

report_design_area
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
