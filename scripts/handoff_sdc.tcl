# hand-off constraints of one level, mode and corner, resolved on the whole sign-off run's layout
# usage from the project root (make handoff runs it, see tools/README.rst for the timer):
#   LEVEL, CORNER (ss tt ff), HANDOFF_MODE (func shift), HANDOFF_RUN (build/signoff/NAME), HANDOFF_SDC (files, in order),
#   HANDOFF_OUT (the file to write), BLOCKS and BLOCK_DIRS for the top
#   HANDOFF_READ=FILE reads FILE instead, in a session that loads no constraints of the project, and reports it
# The written file is the constraints as a session of the sign-off run's database and parasitics reads them, with the
# reference pin of every port budget named (the hand-off then takes the sign-off run's own pins), so that it reads
# without the helpers that chose them. A read file that sources anything, a budget without its reference pin, or a
# missing input fails.

set mode $::env(HANDOFF_MODE)
set run $::env(HANDOFF_RUN)
source flow/common.tcl

# reading back takes the run's netlist, as an integrator would; writing takes the run's database, as sign-off does, since
# a netlist keeps the escapes in names such as g_mask_half\[0\] and a -regexp pattern of the sources then matches
# nothing (the ECO tile's multicycle paths)
set reading [info exists ::env(HANDOFF_READ)]
set design [expr {$reading ? "$run/layout/final.v" : "$run/layout/final.odb"}]
foreach file [list $design $run/parasitics/$corner_tag.spef] {
  if {![file exists $file]} {
    puts "handoff sdc $level $mode $corner: FAIL, $file is missing"
    exit 1
  }
}
if {$reading} {
  read_verilog $design
  link_design $level
} else {
  read_db $design
}
read_spef $run/parasitics/$corner_tag.spef

# reading back
if {$reading} {
  set file $::env(HANDOFF_READ)
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach pattern {{^[ \t]*source\M.*$} {^[ \t]*include\M.*$} {^.*at_mean_arrival.*$} {^.*mean_clock_arrival.*$} {^.*/opt/.*$}} {
    if {[regexp -line $pattern $text found]} {
      puts "handoff read $level $mode $corner: FAIL, $file needs more than itself: $found"
      exit 1
    }
  }
  if {[catch {read_sdc $file} message]} {
    puts "handoff read $level $mode $corner: FAIL, $message"
    exit 1
  }
  set scale [expr {1.0 / [sta::time_ui_sta 1.0]}]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set row "handoff read $level $mode $corner setup [format %.1f [expr {$setup * $scale}]] hold [format %.1f [expr {$hold * $scale}]]"

  # scan enable paths, timed in the shift mode only; a path's figures are read before the next search frees it
  if {$mode eq "shift"} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1] 0]
      if {$path eq ""} {
        puts "$row FAIL: no timed path from scan_en"
        exit 1
      }
      append row " scan_en $check [format %.1f [get_property $path slack]] to [get_full_name [get_property $path endpoint]]"
    }
  }
  puts $row
  exit 0
}

# writing
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
write_sdc -no_timestamp $out

set channel [open $out]
set lines [split [read $channel] \n]
close $channel
set budgets 0
foreach line $lines {
  if {[regexp {^set_(input|output)_delay } $line]} {
    incr budgets
    if {![string match "* -reference_pin *" $line]} {
      puts "handoff sdc $level $mode $corner: FAIL, a budget without its reference pin: $line"
      exit 1
    }
  }
}
if {!$budgets} {
  puts "handoff sdc $level $mode $corner: FAIL, no port budget written"
  exit 1
}
puts "handoff sdc $level $mode $corner: $budgets port budgets written to $out"
