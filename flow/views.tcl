# the views leave out the ports' driving cell, which the top's own drivers replace
set abstract_view 1
source flow/common.tcl
read_db $build_dir/4_place.odb
file mkdir $build_dir/views

if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
} else {
  read_sdc $func_sdc
  source $rc_script
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$corner $build_dir/views/${level}_$corner.lib
}
