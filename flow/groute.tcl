source flow/common.tcl
source flow/$level/settings.tcl
read_db $build_dir/4_place.odb
read_sdc $func_sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists layer_adjustments]} {
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
} else {
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}

# channels between neighbouring macros of one row
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
}
set channels [open $build_dir/reports/macro_channels.rpt w]
foreach box [lsort -integer -index 0 $boxes] {
  lassign $box x1 y1 x2 y2 orientation
  set nearest {}
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2 other_orientation
    if {$ox1 >= $x2 && $oy1 < $y2 && $oy2 > $y1 && ($nearest eq "" || $ox1 < [lindex $nearest 0])} {
      set nearest [list $ox1 $other_orientation]
    }
  }
  if {$nearest ne ""} {
    puts $channels [format "x %8.2f y %8.2f %-4s to %-4s gap %6.2f um" [expr {$x2 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      $orientation [lindex $nearest 1] [expr {([lindex $nearest 0] - $x2) / double($dbu)}]]
  }
}
close $channels

# global route
global_route -congestion_report_file $build_dir/reports/congestion.rpt -congestion_iterations 50 -allow_congestion -verbose
write_guides $build_dir/5_groute.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/groute_setup.rpt
write_db $build_dir/5_groute.odb
