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

# supply pin segments
# each M6 supply strap is written as abutting pieces no longer than the level's own M5 strap pitch, where its grid
# takes the current from the strap; the metal is the same, and the top's drop analysis, which draws a pin's current
# at the middle of each of its shapes, then draws it along the strap rather than at the strap's middle
set segment_length 5.4
set segment_overlap 0.6

proc write_supply_segments {path length overlap} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set layer ""
  set result {}
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*OBS\M} $line] || [regexp "^\\s*END $pin\\M" $line]} {
      set pin ""
      set layer ""
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> name]} {
      set layer $name
    } elseif {$pin in {VDD VSS} && $layer eq "M6"
              && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
      set pieces [expr {max(1, int(ceil(($x2 - $x1) / $length - 1e-6)))}]
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set left [format %.3f [expr {max($x1, $x1 + ($x2 - $x1) * $piece / $pieces - $overlap)}]]
        set right [format %.3f [expr {min($x2, $x1 + ($x2 - $x1) * ($piece + 1) / $pieces + $overlap)}]]
        lappend result "${indent}RECT  $left $y1 $right $y2 ;"
      }
      continue
    }
    lappend result $line
  }
  set file [open $path w]
  puts -nonewline $file [join $result "\n"]
  close $file
}

if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
  write_supply_segments $build_dir/views/$level.lef $segment_length $segment_overlap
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
  # one view serves both modes, so scan_en is left free in it: its setup and hold arcs then time the enable from the
  # level above in the shift mode, and that level's case analysis disables them in the functional mode
  unset_case_analysis [get_ports scan_en]
  write_timing_model -library_name ${level}_$corner $build_dir/views/${level}_$corner.lib
}
