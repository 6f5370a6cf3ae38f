set timing_corners {ss ff}
source flow/common.tcl
source flow/$level/settings.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists layer_adjustments]} {
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
} else {
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}

# route settings, where the level sets none
foreach {name value} {
  clock_wire_layer M5
  hold_margin 10
  route_time_limit 5400
  congestion_iterations 50
  route_overflow_limit 0
} {
  if {![info exists $name]} {
    set $name $value
  }
}
if {![info exists fill_cells]} {
  set fill_cells [concat {*}[lmap flavour $flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
}
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# global route
file delete -force $build_dir/reports/route_congestion.rpt
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -congestion_iterations $congestion_iterations -allow_congestion -verbose

# repair on the global routes
estimate_parasitics -global_routing
read_sdc $func_sdc
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
# a level's own arrangements that the repairs must leave alone
if {[file exists flow/$level/route_early.tcl]} {
  source flow/$level/route_early.tcl
}
repair_design_scan_free
repair_timing -setup -repair_tns 100
source flow/flop_vt.tcl
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
repair_scan_enable_hold $hold_margin
puts "hold buffers: [expr {[llength [$block getInsts]] - $cells_before}]"
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}
source flow/port_buffers.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion.rpt

estimate_parasitics -global_routing
foreach timing_corner $timing_corners {
  puts "corner $timing_corner"
  report_checks -path_delay min_max -corner $timing_corner -format slack_only -digits 1
}
report_tns -digits 1
report_tns -min -digits 1
write_db $build_dir/5_1_grt.odb

# detailed routing starts only from a global route without overflow
# the router stops once every gcell over its adjusted capacity still has free tracks, so a level may accept a
# few such gcells, never one short of tracks
# the router writes the report only where congestion is left
set overflow 0
if {[file exists $build_dir/reports/route_congestion.rpt]} {
  set congestion [open $build_dir/reports/route_congestion.rpt]
  set overflow [regexp -all {violation type} [read $congestion]]
  close $congestion
}
puts "gcells over the adjusted capacity: $overflow"
if {$overflow > $route_overflow_limit} {
  error "global route leaves $overflow congested gcells, see reports/route_congestion.rpt"
}

# detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -save_guide_updates -verbose 1 \
  -droute_time_limit $route_time_limit
write_db $build_dir/5_2_route.odb

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $build_dir/reports/antenna.rpt
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
