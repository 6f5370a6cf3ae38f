set timing_corners {ss ff}
source flow/common.tcl
source flow/$level/settings.tcl
read_db $build_dir/6_final.odb
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
if {![info exists hold_margin]} {
  set hold_margin 10
}
set block [ord::get_db_block]

# repair on the extracted wires
# only new and resized cells move, so the routing of the rest stays
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_pin_swap
source flow/flop_vt.tcl
repair_timing -hold -hold_margin $hold_margin
source flow/port_buffers.tcl
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
detailed_placement
global_route -end_incremental

# routing of the changed nets
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
if {![info exists fill_cells]} {
  set fill_cells [concat {*}[lmap flavour $flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
}
filler_placement $fill_cells
global_connect
check_placement
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog $build_dir/7_eco.v

# timing after the round
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build_dir/7_eco.spef
}
read_sdc $func_sdc
foreach timing_corner $timing_corners {
  puts "corner $timing_corner"
  report_checks -path_delay min_max -corner $timing_corner -format slack_only -digits 1
}
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/reports/eco_setup.rpt
