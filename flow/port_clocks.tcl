set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {name value} {
  port_clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  port_clock_rounds 3
  port_clock_tolerance 15
  port_skew_limit 20
  port_skew_margin 30
  port_skew_ignore {scan_en}
} {
  if {![info exists $name]} {
    set $name $value
  }
}
set slow_corner [lindex $timing_corners 0]

proc clocked_registers {cells} {
  set block [ord::get_db_block]
  set found {}
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        dict set found [get_full_name [sta::db_to_sta_pin $iterm]] $inst
      }
    }
  }
  return $found
}

# clock arrival midway between early and late, as the port budgets count it
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc group_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  expr {$total / [llength $pins]}
}

# registers on port paths
# ports under case analysis in every mode reach every flop and are left out
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $port_skew_ignore} {
    lappend inputs $port
  }
}
set capture [clocked_registers [get_fanout -from $inputs -endpoints_only -only_cells]]
set launch [clocked_registers [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_registers [dict merge $capture $launch]
puts "port registers: [dict size $capture] capture from inputs, [dict size $launch] launch to outputs"

# targets
# a capture register whose input path misses setup is clocked port_skew_limit after the mean, where its own
# outputs have room for it; every other port register is kept at the mean
set targets {}
foreach {pin inst} $port_registers {
  set shift 0
  if {[dict exists $capture $pin]} {
    set data_slack {}
    set output_slack {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {![string is double -strict $slack]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend output_slack $slack
      } else {
        lappend data_slack $slack
      }
    }
    if {[llength $data_slack] > 0 && [tcl::mathfunc::min {*}$data_slack] < 0
        && ([llength $output_slack] == 0 || [tcl::mathfunc::min {*}$output_slack] > $port_skew_limit + $port_skew_margin)} {
      set shift $port_skew_limit
    }
  }
  dict set targets $pin $shift
}
puts "port registers clocked late for their input paths: [llength [lsearch -all -exact [dict values $targets] $port_skew_limit]]"

# means of the registers at the slow corner
set means {}
foreach clock [all_clocks] {
  set sinks [::clock_arrival::sinks [get_name $clock]]
  if {[dict exists $sinks $slow_corner]} {
    set latencies [dict get $sinks $slow_corner]
    dict set means [get_name $clock] [::clock_arrival::mean $latencies]
  }
}

# stronger tree buffers above late port registers
# a late group has its leaf buffer, and then the buffer above it, swapped for the candidate that brings the group
# closest to its target; no buffer is added there, since a new load on the net above slows every branch it feeds
proc arrival_error {pins corner target} {
  expr {abs([group_arrival $pins $corner] - $target)}
}
set late {}
foreach {pin inst} $port_registers {
  set pin [get_pins $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || ![dict exists $means [get_name $clocks]]} {
    continue
  }
  set target [expr {[dict get $means [get_name $clocks]] + [dict get $targets [get_full_name $pin]]}]
  set arrival [clock_arrival $pin $slow_corner]
  if {$arrival ne "" && $arrival > $target + $port_clock_tolerance} {
    dict lappend late [list [get_full_name [get_nets -of_objects $pin]] $target] $pin
  }
}
set resized 0
dict for {key pins} $late {
  lassign $key net target
  set before [group_arrival $pins $slow_corner]
  set level_net [get_nets $net]
  for {set level 0} {$level < 2} {incr level} {
    set driver [get_cells -of_objects [lindex [get_pins -of_objects $level_net -filter "direction == output"] 0]]
    set master [get_property $driver ref_name]
    if {![string match BUF* $master] || [arrival_error $pins $slow_corner $target] <= $port_clock_tolerance} {
      break
    }
    set best [list $master [arrival_error $pins $slow_corner $target]]
    foreach candidate $port_clock_buffers {
      replace_cell $driver $candidate
      set error [arrival_error $pins $slow_corner $target]
      if {$error < [lindex $best 1]} {
        set best [list $candidate $error]
      }
    }
    replace_cell $driver [lindex $best 0]
    if {[lindex $best 0] ne $master} {
      incr resized
    }
    set level_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
  }
  puts [format "port clock late %s: %d registers, %.1f to %.1f ps against %.1f" $net [llength $pins] $before \
    [group_arrival $pins $slow_corner] $target]
}
puts "port clock buffers resized: $resized"

# own buffers for early port registers
# an early group gets a buffer of its own on its leaf net, of the candidate size that brings it closest to its
# target, and a group that is still early gets one more stage in the next round
set added 0
for {set round 1} {$round <= $port_clock_rounds} {incr round} {
  set groups {}
  foreach {pin inst} $port_registers {
    set pin [get_pins $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || ![dict exists $means [get_name $clocks]]} {
      continue
    }
    set target [expr {[dict get $means [get_name $clocks]] + [dict get $targets [get_full_name $pin]]}]
    set arrival [clock_arrival $pin $slow_corner]
    if {$arrival ne "" && $arrival < $target - $port_clock_tolerance} {
      dict lappend groups [list [get_full_name [get_nets -of_objects $pin]] $target] $pin
    }
  }
  if {[dict size $groups] == 0} {
    break
  }

  dict for {key pins} $groups {
    lassign $key net target
    set before [group_arrival $pins $slow_corner]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[dict get $port_registers [get_full_name $pin]] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    set buffer [insert_buffer -buffer_cell [lindex $port_clock_buffers 0] -load_pins $pins -location $location \
      -buffer_name port_clock -net_name port_clock]
    set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    [$block findNet [get_full_name $output]] setSigType CLOCK
    estimate_parasitics -placement

    set best {}
    foreach master $port_clock_buffers {
      replace_cell $buffer $master
      set error [arrival_error $pins $slow_corner $target]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $master $error]
      }
    }
    replace_cell $buffer [lindex $best 0]
    puts [format "port clock early %s: %d registers, %.1f to %.1f ps against %.1f, %s" $net [llength $pins] \
      $before [group_arrival $pins $slow_corner] $target [lindex $best 0]]
    incr added
  }
  puts "port clock round $round: [dict size $groups] groups"
}
puts "port clock buffers: $added"

# spread at each corner
estimate_parasitics -placement
foreach clock [all_clocks] {
  dict for {corner latencies} [::clock_arrival::sinks [get_name $clock]] {
    set mean [::clock_arrival::mean $latencies]
    set offsets {}
    dict for {pin latency} $latencies {
      if {[dict exists $port_registers [get_full_name $pin]]} {
        lappend offsets [expr {$latency - $mean}]
      }
    }
    if {[llength $offsets] > 0} {
      puts [format "port registers of %s at %s: mean %.1f ps, from %+.1f to %+.1f ps" [get_name $clock] $corner $mean \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
}
