set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock port of a net, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set net NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name for a scan chain"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_location {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name for a scan chain"
  }
  set box [$bterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc nearest_flop {flops location} {
  lassign $location x y
  set best_index -1
  set best {}
  set position 0
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_index $position
    }
    incr position
  }
  return $best_index
}

proc first_stage {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# chains
# each clock's flops are cut into strips along the strip axis, one a chain, in the order of the chain indexes;
# a net that lost its last load: its buffer, inverter or tie driver goes with it, and so on back
proc remove_dead_cone {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    set next "NULL"
    if {$driver ne ""} {
      if {![regexp {^(BUF|INV|HB|TIE)} [[$driver getMaster] getName]]} {
        return
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# a chain starts at the flop nearest its scan_in pin, ends at the flop nearest its scan_out pin, and walks the
# strip between them as a serpentine over bands that run across the line from head to tail;
# the scan flops have only QN, so every flop passes its data on inverted and the shift test must expect that
if {![info exists scan_strip_axis]} {
  set scan_strip_axis x
}
set strip_coordinate [dict get {x 1 y 2} $scan_strip_axis]
set stitched 0
dict for {clock indexes} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock"
  }
  set flops [lsort -real -index $strip_coordinate [dict get $domains $clock]]
  set count [llength $indexes]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [lindex $indexes $chain]
    set strip [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    if {[llength $strip] < 2} {
      error "chain $index on $clock has fewer than two flops"
    }

    # ends at the pins
    # a synchroniser's first stage must not drive a scan output, so the tail is the nearest flop that is none
    set in_location [pin_location $block "scan_in\[$index\]"]
    set out_location [pin_location $block "scan_out\[$index\]"]
    set head_index [nearest_flop $strip $in_location]
    set head [lindex $strip $head_index]
    set strip [lreplace $strip $head_index $head_index]
    set candidates [lmap flop $strip {
      if {[first_stage [lindex $flop 0] $scan_not_last]} continue
      set flop
    }]
    if {[llength $candidates] == 0} {
      error "chain $index on $clock holds only first stages of synchronisers"
    }
    set tail [lindex $candidates [nearest_flop $candidates $out_location]]
    set strip [lsearch -all -inline -not -exact $strip $tail]

    # serpentine from head to tail
    lassign $head - head_x head_y
    lassign $tail - tail_x tail_y
    if {abs($tail_x - $head_x) >= abs($tail_y - $head_y)} {
      set along 1
      set across 2
    } else {
      set along 2
      set across 1
    }
    set forward [expr {[lindex $tail $along] >= [lindex $head $along] ? 1 : -1}]
    set centre 0.0
    foreach flop $strip {
      set centre [expr {$centre + [lindex $flop $across]}]
    }
    set centre [expr {$centre / max(1, [llength $strip])}]
    set start_high [expr {[lindex $head $across] > $centre}]
    set ordered {}
    foreach flop $strip {
      set band [expr {int(floor($forward * ([lindex $flop $along] - [lindex $head $along]) / $scan_band_height))}]
      set high [expr {($band % 2 == 0) == $start_high}]
      set key [expr {$high ? -[lindex $flop $across] : [lindex $flop $across]}]
      lappend ordered [list [lindex $flop 0] $band $key]
    }
    set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]
    set insts [concat [list [lindex $head 0]] [lmap flop $ordered {lindex $flop 0}] [list [lindex $tail 0]]]

    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $insts {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr stitched
    }

    # the scan output leaves its tie cell for the last flop
    # synthesis drives the tied output through a buffer, so the dead cone goes back cell by cell to the tie,
    # and no net keeps the port's name beside the port
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      remove_dead_cone $old
    }
    $out connect $previous
    puts "scan chain $index on $clock: [llength $insts] flops"
  }
}
puts "scan stitch: $stitched flops"
