set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site_master [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc set_halo {inst x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  odb::dbBox_create $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# partitions and class memories by master and path
set tiles {}
set collector ""
set class_rams {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $tile_master} {
    if {![regexp $tile_index_pattern [$inst getName] -> index]} {
      error "tile [$inst getName] has no index in its name"
    }
    dict set tiles $index $inst
  } elseif {$master_name eq $collector_master} {
    set collector $inst
  } elseif {$master_name eq $class_master} {
    if {![regexp $class_lane_pattern [$inst getName] -> lane]} {
      error "class memory [$inst getName] has no lane in its path"
    }
    dict set class_rams $lane $inst
  }
}
if {[dict size $tiles] != 4 || $collector eq "" || [dict size $class_rams] != 8} {
  error "expected 4 tiles, a collector and 8 class memories, found [dict size $tiles], [llength $collector] and [dict size $class_rams]"
}
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size $collector_master] collector_width collector_height
lassign [master_size $class_master] class_width class_height

# outline
# the spine takes what the collector's height leaves between the tile rows, and never less than its minimum;
# the front end is as wide as the collector and its channel, so the clock channel between the north tiles is at mid-die
set spine_height [expr {max($spine_min_height, $collector_height - 2 * $tile_height)}]
set spine_height [expr {ceil($spine_height / $row_height) * $row_height}]
set frontend_width [expr {max($frontend_min_width, $collector_width + $channel_width + $east_margin)}]
set frontend_width [snap $frontend_width 0.432]
set die_height [expr {2 * $edge_margin + 2 * $tile_height + $spine_height}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set die_width [expr {$frontend_width + 2 * $tile_width + 2 * $channel_width + $collector_width + $east_margin}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

set spine_bottom [expr {$edge_margin + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
puts [format "die %.2f x %.2f um, aspect %.2f, spine %.2f um from y %.2f, front end %.2f um, channels %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $spine_height $spine_bottom $frontend_width $channel_width]

# tiles
# tiles 0 and 1 stand north of the spine and 2 and 3 south of it, mirrored so that every pin edge faces the spine;
# x positions keep the tiles' M3 and M5 pins on the top's tracks
set west_x [snap $frontend_width 0.432]
set east_x [snap [expr {$west_x + $tile_width + $channel_width}] 0.432]
set slots [list \
  0 [list $west_x $spine_top R0] \
  1 [list $east_x $spine_top R0] \
  2 [list $west_x $edge_margin MX] \
  3 [list $east_x $edge_margin MX]]
dict for {index slot} $slots {
  lassign $slot x y orientation
  set inst [dict get $tiles $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set_halo $inst $macro_halo_x $macro_halo_y
}

# collector
# east end of the spine, centred on it, y on the M4 and M6 tracks so its west and east pins meet the top's wires
set collector_x [snap [expr {$east_x + $tile_width + $channel_width}] 0.432]
set collector_y [snap [expr {$spine_middle - $collector_height / 2}] 0.192]
place_macro -macro_name [$collector getName] -location [list $collector_x $collector_y] -orientation R0 -exact
$collector setPlacementStatus FIRM
set_halo $collector $macro_halo_x $macro_halo_y

# class memories
# two facing columns of four about the spine, pins turned inwards to the address and class logic between them:
# lanes 0 to 3 in the west column (MY), lanes 4 to 7 in the east column (R0)
set column_height [expr {4 * $class_height + 3 * 2 * $macro_halo_y}]
set column_top [expr {$spine_middle + $column_height / 2}]
set west_column [snap [expr {$input_strip + $macro_halo_x}] 0.432]
set east_column [snap [expr {$west_column + $class_width + $class_column_gap}] 0.432]
dict for {lane inst} $class_rams {
  set row [expr {$lane % 4}]
  set y [expr {$column_top - ($row + 1) * $class_height - $row * 2 * $macro_halo_y}]
  set y [snap $y $row_height]
  if {$lane < 4} {
    place_macro -macro_name [$inst getName] -location [list $west_column $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_column $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
  set_halo $inst $macro_halo_x $macro_halo_y
}

# pins
set port_names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
proc ports_of {port_names patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[lsearch -all -inline -regexp $port_names "^${pattern}(\\\[|\$)"]
  }
  return $found
}

proc place_row {names edge start step layers} {
  global die_width die_height
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
  return $position
}

# text on the west edge at the spine, with the reset and the top's own scan chains beside it
set text_pins [ports_of $port_names {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tkeep s_axis_tdata}]
set start [expr {$spine_middle + [llength $text_pins] * $pin_pitch / 2}]
place_row $text_pins west $start -$pin_pitch $pin_layers_horizontal

# scan ports
# each partition chain leaves right beside its pin, so the port buffer and the pin share a few microns of wire,
# and the top's own chains are placed further down, by their clocks in the settings
set partition_scan {}
set own_scan {}
foreach name [ports_of $port_names {scan_in scan_out}] {
  set pin ""
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [[[$iterm getInst] getMaster] getName] ne $class_master} {
        set pin $iterm
      }
    }
  }
  if {$pin eq ""} {
    lappend own_scan $name
  } else {
    dict set partition_scan $name $pin
  }
}

# the port goes to the die edge that faces the partition edge holding the pin
set port_windows {north {} south {} east {} west {}}
dict for {name iterm} $partition_scan {
  set box [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edge [lindex [lsort -integer -index 1 [list \
    [list north [expr {[$outline yMax] - [$box yMax]}]] [list south [expr {[$box yMin] - [$outline yMin]}]] \
    [list east [expr {[$outline xMax] - [$box xMax]}]] [list west [expr {[$box xMin] - [$outline xMin]}]]]] 0 0]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  switch $edge {
    north - south {
      if {$layer ni $pin_layers_vertical} {
        set layer [lindex $pin_layers_vertical 0]
      }
      set location [list $x [expr {$edge eq "north" ? $die_height : 0}]]
      dict lappend port_windows $edge $x
    }
    east - west {
      if {$layer ni $pin_layers_horizontal} {
        set layer [lindex $pin_layers_horizontal 0]
      }
      set location [list [expr {$edge eq "east" ? $die_width : 0}] $y]
      dict lappend port_windows $edge $y
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}
puts "partition scan ports: [dict size $partition_scan], own: [llength $own_scan]"

# events on the east edge, each at the height of the collector pin it joins
foreach name [ports_of $port_names {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser m_axis_tdata}] {
  set pin ""
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[$iterm getInst] eq $collector} {
      set pin [$iterm getMTerm]
    }
  }
  if {$pin eq ""} {
    error "port $name does not reach the collector"
  }
  set box [$pin getBBox]
  set y [expr {$collector_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set layer [[lindex [[lindex [$pin getMPins] 0] getGeometry] 0] getTechLayer]
  place_pin -pin_name $name -layer [$layer getName] -location [list $die_width $y] -force_to_die_boundary
  dict lappend port_windows east $y
}

# ring over the front end, in from the north and out to the south, with its clock and reset beside the inputs
set ring_start [expr {$frontend_width / 2 - 30 * $pin_pitch}]
set ring_in_pins [ports_of $port_names {ring_in_valid ring_in_data}]
set end [place_row $ring_in_pins north $ring_start $pin_pitch $pin_layers_vertical]
place_row [ports_of $port_names {ring_clk ring_rst_n}] north [expr {$end + 2 * $pin_pitch}] $pin_pitch $pin_layers_vertical
place_row [ports_of $port_names {ring_out_valid ring_out_data}] south $ring_start $pin_pitch $pin_layers_vertical

# core clock in the channel between the north tiles, where its trunk runs down to the middle of the spine,
# with scan_en beside it since it reaches every partition from there
set clock_x [expr {$west_x + $tile_width + $channel_width / 2}]
place_pin -pin_name clk -layer [lindex $pin_layers_vertical 0] -location [list $clock_x $die_height] -force_to_die_boundary
place_row [ports_of $port_names scan_en] north [expr {$clock_x + 2 * $pin_pitch}] $pin_pitch $pin_layers_vertical

# the top's own chains
# the stitcher starts each chain at the flop nearest its scan_in and ends it at the flop nearest its scan_out, so
# the clk chains run west to east along the spine, from the west edge to the channel at mid-die and from there
# to the channel west of the collector, and the ring_clk chain runs from the north end of the front end to the south
set east_channel_x [expr {($east_x + $tile_width + $collector_x) / 2}]
set clk_chains [dict get $scan_chains clk]
set ring_chains [dict get $scan_chains ring_clk]
if {[llength $clk_chains] != 2 || [llength $ring_chains] != 1} {
  error "the top's scan ports are laid out for two clk chains and one ring_clk chain"
}
lassign $clk_chains west_chain east_chain
place_row [list rst_n "scan_in\[$west_chain\]"] west [expr {$start + 4 * $pin_pitch}] $pin_pitch $pin_layers_horizontal
place_row [list "scan_in\[$east_chain\]" "scan_out\[$west_chain\]"] north [expr {$clock_x - 3 * $pin_pitch}] -$pin_pitch $pin_layers_vertical
place_row [list "scan_out\[$east_chain\]"] north $east_channel_x $pin_pitch $pin_layers_vertical
place_row [list "scan_in\[$ring_chains\]"] north [expr {$end + 6 * $pin_pitch}] $pin_pitch $pin_layers_vertical
set ring_out_end [expr {$ring_start + ([llength [ports_of $port_names {ring_out_valid ring_out_data}]] + 2) * $pin_pitch}]
place_row [list "scan_out\[$ring_chains\]"] south $ring_out_end $pin_pitch $pin_layers_vertical
foreach name $own_scan {
  if {![regexp {\[(\d+)\]} $name -> index] || $index ni [concat $clk_chains $ring_chains]} {
    error "scan port $name joins no partition and no chain of the top"
  }
}

# plain channels and edge strips
# rows between the partitions are too narrow for straps, so they are removed
# the port strip east of the collector keeps rows beside the m_axis and scan pins, and the north and south edge
# strips are open beside the partitions' scan pins, both for the port buffers
set window_reach 6.0
set window_width 26.0
proc window_span {positions reach width} {
  set low [expr {[tcl::mathfunc::min {*}$positions] - $reach}]
  set high [expr {[tcl::mathfunc::max {*}$positions] + $reach}]
  if {$high - $low < $width} {
    set middle [expr {($low + $high) / 2}]
    set low [expr {$middle - $width / 2}]
    set high [expr {$middle + $width / 2}]
  }
  return [list $low $high]
}

# one window for each group of pins on an edge, a group ending where the next pin is more than a window away
proc edge_windows {positions reach width} {
  set windows {}
  set group {}
  foreach position [lsort -real $positions] {
    if {[llength $group] > 0 && $position - [lindex $group end] > $width} {
      lappend windows [window_span $group $reach $width]
      set group {}
    }
    lappend group $position
  }
  if {[llength $group] > 0} {
    lappend windows [window_span $group $reach $width]
  }
  return $windows
}
set windows {}
foreach edge {north south east} {
  dict set windows $edge [edge_windows [dict get $port_windows $edge] $window_reach $window_width]
}
dict lappend windows east [list [expr {$spine_middle - $port_window / 2}] [expr {$spine_middle + $port_window / 2}]]

set tile_east [expr {$east_x + $tile_width}]
set blockages [list \
  [list [expr {$west_x + $tile_width}] 0 $east_x $spine_bottom] \
  [list [expr {$west_x + $tile_width}] $spine_top $east_x $die_height] \
  [list $tile_east 0 $collector_x $spine_bottom] \
  [list $tile_east $spine_top $collector_x $die_height] \
  [list $collector_x 0 $die_width [expr {$collector_y}]] \
  [list $collector_x [expr {$collector_y + $collector_height}] $die_width $die_height]]
# the port strip east of the collector and the north and south edge strips are blocked between their windows
proc open_windows {windows low_end high_end} {
  set gaps {}
  set open_from $low_end
  foreach window [lsort -real -index 0 $windows] {
    lassign $window low high
    if {$low > $open_from} {
      lappend gaps [list $open_from $low]
    }
    set open_from [expr {max($open_from, $high)}]
  }
  if {$high_end > $open_from} {
    lappend gaps [list $open_from $high_end]
  }
  return $gaps
}
set strip_west [expr {$collector_x + $collector_width}]
foreach gap [open_windows [dict get $windows east] 0 $die_height] {
  lassign $gap low high
  lappend blockages [list $strip_west $low $die_width $high]
}
set soft_blockages {}
foreach gap [open_windows [dict get $windows south] 0 $die_width] {
  lassign $gap low high
  lappend soft_blockages [list $low 0 $high $edge_margin]
}
foreach gap [open_windows [dict get $windows north] 0 $die_width] {
  lassign $gap low high
  lappend soft_blockages [list $low [expr {$die_height - $edge_margin}] $high $die_height]
}
proc block_rows {areas args} {
  global row_height
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    set y1 [expr {floor($y1 / $row_height + 1e-6) * $row_height}]
    set y2 [expr {ceil($y2 / $row_height - 1e-6) * $row_height}]
    if {$x2 > $x1 && $y2 > $y1} {
      create_blockage -region [list $x1 $y1 $x2 $y2] {*}$args
    }
  }
}
block_rows $blockages
# the edge strips keep their rows and taps under soft blockages, which the global placer avoids and the
# legalizer may use, since a hard blockage would cut taps that straddle a window's edge
block_rows $soft_blockages -soft
puts "port windows: [llength [dict get $windows north]] north, [llength [dict get $windows south]] south, [llength [dict get $windows east]] east"
