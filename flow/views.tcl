# the views leave out the ports' driving cell, which the top's own drivers replace
set abstract_view 1
source flow/common.tcl
set view_db 4_place
if {[info exists ::env(VIEW_DB)]} {
  set view_db $::env(VIEW_DB)
}
read_db $build_dir/$view_db.odb
if {$view_db ne "4_place"} {
  set ::clock_tree_built 1
}
file mkdir $build_dir/views

if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
} else {
  source $rc_script

  # extracted wires once the level is routed, estimates before
  # the port delays count from the mean clock arrival on those wires, so the constraints come after them
  if {[file exists $build_dir/$view_db.spef]} {
    read_spef $build_dir/$view_db.spef
  } else {
    estimate_parasitics -placement
  }
  read_sdc $func_sdc
  # an ECO's own exceptions follow the frozen constraints, so that the view's minimum period honours them
  if {[info exists ::env(ECO_SDC)]} {
    read_sdc $::env(ECO_SDC)
  }
  write_timing_model -library_name ${level}_$corner $build_dir/views/${level}_$corner.lib
}
