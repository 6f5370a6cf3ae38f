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

report_design_area
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
