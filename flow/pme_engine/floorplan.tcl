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

# scan ports by the partition that each chain enters or leaves
# a tile's chains come out at the die edge in the channel east of it, the collector's beside its m_axis pins
set own_scan {}
set tile_scan {}
set collector_scan {}
foreach name [ports_of $port_names {scan_in scan_out}] {
  set owner ""
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {$master_name eq $tile_master || $master_name eq $collector_master} {
        set owner [$iterm getInst]
      }
    }
  }
  if {$owner eq ""} {
    lappend own_scan $name
  } elseif {[[$owner getMaster] getName] eq $collector_master} {
    lappend collector_scan $name
  } else {
    dict lappend tile_scan [$owner getName] $name
  }
}
place_row [concat [ports_of $port_names rst_n] $own_scan] west [expr {$start + 4 * $pin_pitch}] $pin_pitch $pin_layers_horizontal

# events and the collector's chains on the east edge, each at the height of the collector pin it joins
foreach name [concat [ports_of $port_names {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser m_axis_tdata}] $collector_scan] {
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

set east_channel_x [expr {($east_x + $tile_width + $collector_x) / 2}]
dict for {tile names} $tile_scan {
  set inst [$block findInst $tile]
  set x [expr {[lindex [$inst getLocation] 0] < ($west_x + 1) * $dbu ? $clock_x + 4 * $pin_pitch : $east_channel_x}]
  set edge [expr {[$inst getOrient] eq "MX" ? "south" : "north"}]
  place_row $names $edge $x $pin_pitch $pin_layers_vertical
}

# plain channels and edge strips
# rows between the partitions and along the north and south die edges are too narrow for straps, so they are removed,
# and only the port strip east of the collector keeps rows, beside the m_axis pins, for the port buffers
set tile_east [expr {$east_x + $tile_width}]
set blockages [list \
  [list [expr {$west_x + $tile_width}] 0 $east_x $spine_bottom] \
  [list [expr {$west_x + $tile_width}] $spine_top $east_x $die_height] \
  [list $tile_east 0 $collector_x $spine_bottom] \
  [list $tile_east $spine_top $collector_x $die_height] \
  [list 0 0 $die_width $edge_margin] \
  [list 0 [expr {$die_height - $edge_margin}] $die_width $die_height] \
  [list $collector_x 0 $die_width [expr {$collector_y}]] \
  [list $collector_x [expr {$collector_y + $collector_height}] $die_width $die_height] \
  [list [expr {$collector_x + $collector_width}] 0 $die_width [expr {$spine_middle - $port_window / 2}]] \
  [list [expr {$collector_x + $collector_width}] [expr {$spine_middle + $port_window / 2}] $die_width $die_height]]
foreach area $blockages {
  lassign $area x1 y1 x2 y2
  set y1 [expr {floor($y1 / $row_height + 1e-6) * $row_height}]
  set y2 [expr {ceil($y2 / $row_height - 1e-6) * $row_height}]
  if {$x2 > $x1 && $y2 > $y1} {
    create_blockage -region [list $x1 $y1 $x2 $y2]
  }
}
