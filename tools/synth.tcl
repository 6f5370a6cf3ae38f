set skip_platform_read 1
source flow/common.tcl
set reports $build_dir/reports
set sources $argv

# libraries
read_liberty [concat $cell_libs $memory_libs]
set_dont_use $dont_use_cells
read_lef [concat $tech_lef $cell_lefs $memory_lefs]
source $rc_script
set_thread_count $::env(THREADS)

# registers keep their names and values, so the RTL checks and equivalence can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# partitions stay black boxes at the top
set boxes {}
if {[info exists ::env(BLOCKS)]} {
  foreach block $::env(BLOCKS) {
    lappend boxes -blackbox $block
  }
}
read_rtl -top $level {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $func_sdc

synthesize
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 5 > $reports/synth_paths.rpt
write_netlist $build_dir/1_synth.v

# cell counts
set totals [dict create cells 0 registers 0 buffers 0 inverters 0 clock_gates 0 macros 0 logic 0]
set usage [open $reports/synth_cells.rpt]
foreach line [split [read $usage] \n] {
  if {![regexp {^\s+(\d+)\s+[\d.]+\s+(\S+_\S+)$} $line -> count cell]} {
    continue
  }
  dict incr totals cells $count
  switch -glob $cell {
    DFF* - SDF* - DHL* - DLL* { dict incr totals registers $count }
    BUF* - HB* { dict incr totals buffers $count }
    INV* { dict incr totals inverters $count }
    ICG* { dict incr totals clock_gates $count }
    fake* - pme_* { dict incr totals macros $count }
    default { dict incr totals logic $count }
  }
}
close $usage
set summary [open $reports/synth_counts.rpt w]
dict for {kind count} $totals {
  puts $summary [format "%-12s %8d" $kind $count]
}
close $summary
