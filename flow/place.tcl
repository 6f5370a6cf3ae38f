source flow/common.tcl
source flow/$level/settings.tcl
read_db $build_dir/3_pdn.odb
read_sdc $func_sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops in place of plain ones
source flow/scan_swap.tcl

# level's own steps ahead of placement
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# chains by location
source flow/scan_stitch.tcl

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design_scan_free
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.rpt
report_cell_usage > $build_dir/reports/place_cells.rpt

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
