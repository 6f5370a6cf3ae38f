# usage from the project root: openroad -exit -no_init scripts/check_floorplan.tcl
# LEVEL=name checks one level, and CHECK_SET="name=value ..." overrides that level's settings to show a check failing

set levels {pme_tile pme_collector pme_engine}
set blocks_of [dict create pme_engine {pme_tile pme_collector}]

# one session a level, since each reads its own layout
if {![info exists ::env(LEVEL)]} {
  set failed 0
  foreach level $levels {
    set blocks [expr {[dict exists $blocks_of $level] ? [dict get $blocks_of $level] : ""}]
    set env_line [list env LEVEL=$level BUILD_DIR=build/$level BLOCKS=$blocks]
    if {[catch {exec {*}$env_line [info nameofexecutable] -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  puts [expr {$failed ? "floorplan check: FAIL" : "floorplan check: PASS"}]
  exit $failed
}

set level $::env(LEVEL)
set ::env(BUILD_DIR) build/$level
if {![info exists ::env(BLOCKS)] && [dict exists $blocks_of $level]} {
  set ::env(BLOCKS) [dict get $blocks_of $level]
}

# targets of the specification
set spec_utilization_target [dict create pme_tile 0.56 pme_collector 0.62]
set spec_utilization_tolerance 0.015
set spec_top_signal_layer [dict create pme_tile M6 pme_collector M6 pme_engine M7]
set spec_supply_layers [dict create pme_tile {M6} pme_collector {M6} pme_engine {M8 M9}]
set spec_chain_count [dict create pme_tile 4 pme_collector 2 pme_engine 21]
set spec_own_chains [dict create pme_tile 4 pme_collector 2 pme_engine 3]
set spec_legal_orientations {R0 MX MY R180}
set spec_channel_limit 12.0
set spec_spine_minimum 40.0
set spec_aspect_target 2.5
set spec_aspect_tolerance 0.1
set spec_slvt_limit 0.35
# the tile's scan pins stand on its north edge, which is the die edge in the engine, so that the chains' ends and the
# engine's scan ports meet at the edge and the scan paths never cross the tile
set spec_pin_sides [dict create \
  pme_tile {{{^scan_(in|out)\[} north} {.* south}} \
  pme_collector {{^m_axis_ east} {{^scan_(in|out)\[} east} {.* west}} \
  pme_engine {{^s_axis_ west} {^m_axis_ east} {^ring_in_ north} {^ring_(clk|rst_n)$ north} {^ring_out_ south} {^clk$ north} {.* any}}]

set results {}
proc report {name passed detail} {
  global results
  lappend results $passed
  puts [format "%s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# settings and platform
set skip_platform_read 1
source flow/common.tcl
source flow/$level/settings.tcl
if {[info exists ::env(CHECK_SET)]} {
  foreach assignment $::env(CHECK_SET) {
    lassign [split $assignment =] name value
    set $name $value
    puts "note: setting $name overridden to $value"
  }
}

set layout $build_dir/4_place.def
set floorplan $build_dir/2_floorplan.def
foreach file [list $layout $floorplan] {
  if {![file exists $file]} {
    report files 0 "$file is missing"
    exit 1
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs $block_lefs] {
  read_lef $lef
}
read_def $layout
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![physical_only $master]} {
    lappend cells $inst
  }
}

# core and the area blocked by macros and their halos
set rows [$block getRows]
set core [list inf inf -inf -inf]
foreach row $rows {
  set box [$row getBBox]
  lassign $core x1 y1 x2 y2
  set core [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
lassign $core core_x1 core_y1 core_x2 core_y2

proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0.0
    set reach -inf
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y1 y2
      if {$y1 > $reach} {
        set covered [expr {$covered + $y2 - $y1}]
        set reach $y2
      } elseif {$y2 > $reach} {
        set covered [expr {$covered + $y2 - $reach}]
        set reach $y2
      }
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

# keep-out of each macro: its own halo, and never less than the halo that the settings give the row cutting
set keepouts {}
set instance_halos 0
foreach inst $macros {
  set box [$inst getBBox]
  set margins [list [expr {round($macro_halo_x * $dbu)}] [expr {round($macro_halo_y * $dbu)}] \
    [expr {round($macro_halo_x * $dbu)}] [expr {round($macro_halo_y * $dbu)}]]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    incr instance_halos
    set margins [lmap margin $margins own [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {expr {max($margin, $own)}}]
  }
  lassign $margins left bottom right top
  set x1 [expr {max($core_x1, [$box xMin] - $left)}]
  set y1 [expr {max($core_y1, [$box yMin] - $bottom)}]
  set x2 [expr {min($core_x2, [$box xMax] + $right)}]
  set y2 [expr {min($core_y2, [$box yMax] + $top)}]
  if {$x2 > $x1 && $y2 > $y1} {
    lappend keepouts [list $x1 $y1 $x2 $y2]
  }
}
# hard placement blockages are closed to cells as well, so they count with the keep-outs
set closed $keepouts
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set x1 [expr {max($core_x1, [$box xMin])}]
    set y1 [expr {max($core_y1, [$box yMin])}]
    set x2 [expr {min($core_x2, [$box xMax])}]
    set y2 [expr {min($core_y2, [$box yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
      lappend closed [list $x1 $y1 $x2 $y2]
    }
  }
}
set free_area [expr {[um [um [expr {($core_x2 - $core_x1) * double($core_y2 - $core_y1)}]]] - [um [um [union_area $closed]]]}]
puts [format "note: %s die %.2f x %.2f um, core %.2f x %.2f um, %d macros or partitions, %d cells placed" $level \
  $die_width $die_height [um [expr {$core_x2 - $core_x1}]] [um [expr {$core_y2 - $core_y1}]] [llength $macros] [llength $cells]]

# utilization of the synthesised cells, scan flops included, from the floorplan before the swap
set synthesised_area 0.0
set reading 0
set handle [open $floorplan]
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set reading 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$reading && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
      set master_name SDFHx${size}_ASAP7_75t_$flavour
    }
    set master [$db findMaster $master_name]
    if {$master ne "NULL" && ![$master isBlock] && ![physical_only $master]} {
      set synthesised_area [expr {$synthesised_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $handle
set utilization [expr {$synthesised_area / $free_area}]
set placed_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set detail [format "synthesised %.1f um2 over %.1f um2 free is %.3f, placed cells %.3f" $synthesised_area $free_area \
  $utilization [expr {$placed_area / $free_area}]]
if {[dict exists $spec_utilization_target $level]} {
  set target [dict get $spec_utilization_target $level]
  set passed [expr {abs($utilization - $target) <= $spec_utilization_tolerance && abs($core_utilization - $target) < 1e-6}]
  report utilization $passed "$detail, target $target, settings $core_utilization"
} else {
  report utilization 1 "$detail, no target at this level"
}

# keep-outs around every macro and partition, free of rows and cells
# the row cutting and legal positions step by whole sites, so an overlap under one site is not counted
set site_width [expr {[[[lindex $rows 0] getSite] getWidth]}]
proc overlaps {box area margin} {
  lassign $area x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 - $margin && [$box xMax] > $x1 + $margin && [$box yMin] < $y2 && [$box yMax] > $y1}]
}
set row_intrusions 0
foreach row $rows {
  foreach area $keepouts {
    if {[overlaps [$row getBBox] $area $site_width]} {
      incr row_intrusions
      break
    }
  }
}
set cell_intrusions 0
foreach inst $cells {
  foreach area $keepouts {
    if {[overlaps [$inst getBBox] $area $site_width]} {
      incr cell_intrusions
      break
    }
  }
}
report halos [expr {$macro_halo_x > 0 && $macro_halo_y > 0 && [llength $macros] > 0 && $row_intrusions == 0 && $cell_intrusions == 0}] \
  [format "%d macros with keep-outs of %.2f x %.2f um or more (%d with a halo of their own), %d rows and %d cells inside them" \
  [llength $macros] $macro_halo_x $macro_halo_y $instance_halos $row_intrusions $cell_intrusions]

# pin sides
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [edge_of $bterm]
  foreach rule [dict get $spec_pin_sides $level] {
    lassign $rule pattern side
    if {[regexp $pattern $name]} {
      break
    }
  }
  incr checked
  if {$edge eq "inside" || ($side ne "any" && $edge ne $side)} {
    lappend wrong "$name on $edge"
  }
}
report pin_sides [expr {[llength $wrong] == 0 && $checked > 0}] \
  "$checked pins, [llength $wrong] on the wrong side[expr {[llength $wrong] ? " ([lrange $wrong 0 2])" : ""}]"

# macro orientation
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni $spec_legal_orientations} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
report orientation [expr {[llength $turned] == 0}] "[llength $macros] macros in $spec_legal_orientations[expr {[llength $turned] ? ", not: [lrange $turned 0 2]" : ""}]"

# scan chains, traced from each scan_in port through buffers and hardened partitions to its scan_out port
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}
proc chain_targets {start} {
  set found {}
  set queue [list $start]
  set seen [dict create]
  while {[llength $queue] > 0 && [dict size $seen] < 200} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend found [list port $index]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list partition $inst $index]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        lappend queue [output_net $inst Y]
      }
    }
  }
  return $found
}
set chains 0
set broken {}
set on_chain [dict create]
set chain_ends {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set last ""
  set ends ""
  while {$net ne "NULL"} {
    set targets [chain_targets $net]
    if {[llength $targets] != 1} {
      break
    }
    lassign [lindex $targets 0] kind inst extra
    if {$kind eq "port"} {
      set ends $inst
      break
    }
    if {$kind eq "flop"} {
      if {[dict exists $on_chain [$inst getName]]} {
        break
      }
      dict set on_chain [$inst getName] 1
      set net [output_net $inst QN]
    } else {
      set net [output_net $inst "scan_out\[$extra\]"]
    }
    set last $inst
  }
  if {$ends eq $index} {
    incr chains
    lappend chain_ends [list $index $last]
  } else {
    lappend broken "scan_in\[$index\]"
  }
}
set expected [dict get $spec_chain_count $level]
set configured 0
dict for {clock indexes} $scan_chains {
  incr configured [llength $indexes]
}
set unchained 0
set reset_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    continue
  }
  if {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
    incr reset_flops
  } elseif {![dict exists $on_chain [$inst getName]]} {
    incr unchained
  }
}
set bad_ends {}
foreach end $chain_ends {
  set last [lindex $end 1]
  if {$last eq "" || [[$last getMaster] isBlock]} {
    continue
  }
  foreach pattern $scan_not_last {
    if {[string match $pattern [$last getName]]} {
      lappend bad_ends [$last getName]
    }
  }
}
report scan_chains [expr {$chains == $expected && $configured == [dict get $spec_own_chains $level] && [llength $broken] == 0 && $unchained == 0 && [llength $bad_ends] == 0}] \
  [format "%d of %d chains traced (%d in the settings), %d flops on them, %d registers off any chain, %d reset synchroniser flops left out%s%s" \
  $chains $expected $configured [dict size $on_chain] $unchained $reset_flops \
  [expr {[llength $broken] ? ", broken: [lrange $broken 0 3]" : ""}] [expr {[llength $bad_ends] ? ", ends on a synchroniser: [lindex $bad_ends 0]" : ""}]]

# routing layers for signals and supplies
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set limit [dict get $spec_top_signal_layer $level]
lassign [split $signal_layers -] lowest highest
lassign [split $clock_layers -] clock_lowest clock_highest
set layer_faults {}
if {$highest ne $limit || [layer_number $clock_highest] > [layer_number $limit]} {
  lappend layer_faults "settings reach $highest and $clock_highest, the limit is $limit"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set power [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {!$power && [layer_number $layer] > [layer_number $limit]} {
        lappend layer_faults "pin [$bterm getName] on $layer"
      }
      if {$power && $layer ni [dict get $spec_supply_layers $level]} {
        lappend layer_faults "supply pin [$bterm getName] on $layer"
      }
    }
  }
}
set supply_top ""
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {!$power && [layer_number $layer] > [layer_number $limit]} {
        lappend layer_faults "signal net [$net getName] on $layer"
      }
      if {$power && ($supply_top eq "" || [layer_number $layer] > [layer_number $supply_top])} {
        set supply_top $layer
      }
    }
  }
}
if {[info exists supply_layers] && $supply_layers ne [dict get $spec_supply_layers $level]} {
  lappend layer_faults "settings give supplies $supply_layers"
}
if {[info exists supply_pin_layer] && $supply_pin_layer ni [dict get $spec_supply_layers $level]} {
  lappend layer_faults "settings put supply pins on $supply_pin_layer"
}
set supply_expected [lindex [dict get $spec_supply_layers $level] end]
if {$supply_top ne $supply_expected} {
  lappend layer_faults "supplies reach $supply_top, expected $supply_expected"
}
report layers [expr {[llength $layer_faults] == 0}] \
  "signals $signal_layers, clocks $clock_layers, supplies up to $supply_top[expr {[llength $layer_faults] ? ": [lrange $layer_faults 0 2]" : ""}]"

# channels between partitions, spine and die shape, at the top only
if {$level eq "pme_engine"} {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in $::env(BLOCKS)} {
      lappend partitions $inst
    }
  }
  set channels {}
  set spines {}
  foreach a $partitions {
    set box_a [$a getBBox]
    foreach b $partitions {
      set box_b [$b getBBox]
      if {[$box_b xMin] >= [$box_a xMax] && [$box_b yMin] < [$box_a yMax] && [$box_b yMax] > [$box_a yMin]} {
        set nearest 1
        foreach c $partitions {
          set box_c [$c getBBox]
          if {$c ne $a && $c ne $b && [$box_c xMin] >= [$box_a xMax] && [$box_c xMin] < [$box_b xMin] &&
              [$box_c yMin] < [$box_a yMax] && [$box_c yMax] > [$box_a yMin]} {
            set nearest 0
          }
        }
        if {$nearest} {
          lappend channels [list [$a getName] [$b getName] [um [expr {[$box_b xMin] - [$box_a xMax]}]]]
        }
      }
      if {[$box_b yMin] >= [$box_a yMax] && [$box_b xMin] < [$box_a xMax] && [$box_b xMax] > [$box_a xMin]} {
        lappend spines [list [$a getName] [$b getName] [um [expr {[$box_b yMin] - [$box_a yMax]}]]]
      }
    }
  }
  set widest 0
  foreach channel $channels {
    set widest [expr {max($widest, [lindex $channel 2])}]
  }
  set narrowest inf
  foreach spine $spines {
    set narrowest [expr {min($narrowest, [lindex $spine 2])}]
  }
  report channels [expr {[llength $channels] > 0 && $widest <= $spec_channel_limit}] \
    [format "%d channels between partitions, widest %.2f um, limit %.1f um" [llength $channels] $widest $spec_channel_limit]
  report spine [expr {[llength $spines] > 0 && $narrowest >= $spec_spine_minimum}] \
    [format "%d tile pairs across the spine, narrowest %.2f um, least %.1f um" [llength $spines] $narrowest $spec_spine_minimum]
  # the clock pin stands in the channel between the two tiles north of the spine
  set clock_box [[$block findBTerm clk] getBBox]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set in_channel 0
  foreach channel $channels {
    lassign $channel west east
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    if {[[$block findInst $west] getOrient] eq "R0" && [[$block findInst $east] getOrient] eq "R0" &&
        [[$block findInst $west] getMaster] eq [[$block findInst $east] getMaster] &&
        $clock_x > [$west_box xMax] && $clock_x < [$east_box xMin]} {
      set in_channel 1
    }
  }
  report clock_pin $in_channel [format "clk at x %.2f um of %.2f, %s the channel between the north tiles" \
    [um $clock_x] $die_width [expr {$in_channel ? "in" : "outside"}]]

  set aspect [expr {$die_width / $die_height}]
  report aspect [expr {abs($aspect - $spec_aspect_target) <= $spec_aspect_tolerance}] \
    [format "die %.2f x %.2f um is %.2f to 1, target %.1f within %.1f" $die_width $die_height $aspect $spec_aspect_target $spec_aspect_tolerance]
}

# threshold flavours
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {[llength $cells] ? $slvt / double([llength $cells]) : 0}]
report slvt [expr {$share <= $spec_slvt_limit}] [format "%d of %d cells SLVT (%.1f%%), limit %.0f%%" $slvt [llength $cells] [expr {100 * $share}] [expr {100 * $spec_slvt_limit}]]

set failed [llength [lsearch -all $results 0]]
puts "floorplan check $level: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
