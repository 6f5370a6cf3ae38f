# synthesis with stages
# the flow's own script runs unchanged, and its netlist matches 1_synth.v byte for byte
set stages $::env(BUILD_DIR)/stages
file mkdir $::env(BUILD_DIR)/reports
rename synthesize flow_synthesize
proc synthesize {args} {
  global stages
  flow_synthesize -stages $stages {*}$args
}
source tools/synth.tcl

# every clock of the constraints is a port of the same name
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [get_ports -quiet $name]] != 1} {
    error "clock $name has no port of its own name"
  }
  lappend clocks $name
}
if {$clocks eq {}} {
  error "no clock in $func_sdc"
}

# libraries for the reference and the job
set libraries [concat $cell_libs $memory_libs]
set list [open $build_dir/libraries.txt w]
puts $list [join $libraries \n]
close $list

# job
# the job runs one folder above the inputs, because the checker refuses inputs in its working folder
# threads and budget are added by the make rule
proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return "\[[join $words {, }]\]"
}
set inputs [file tail $build_dir]
set job [open $build_dir/job.txt w]
puts $job "input_paths:"
puts $job "  - [quoted [list $inputs/ref.v $inputs/ref.v.boxes]]"
puts $job "  - [quoted [list $inputs/net.v $inputs/ref.v.boxes]]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"

# scan shift is not compared, because the chains exist only in the netlist
puts $job "constants: {scan_en: 0}"

# crossings between asynchronous clocks are left to the crossing check of sign-off
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}

puts $job "hints: [quoted [list $inputs/stages]]"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
