set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site_object [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

# table macros by master and path
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $table_master} {
    continue
  }
  if {![regexp $table_lane_pattern [$inst getName] -> lane] || ![regexp $table_half_pattern [$inst getName] -> half]} {
    error "table macro [$inst getName] has no lane and half in its path"
  }
  dict set tables $lane $half [$inst getName]
}
if {[dict size $tables] != 8} {
  error "expected tables for 8 lanes, found [dict size $tables]"
}
set master [[ord::get_db] findMaster $table_master]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# standard cell area with every flop already swapped for its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} {
    continue
  }
  set name [$cell getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
    set cell [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
}

# outline
# four pairs of table macros span the width, and the logic band under them gets the height that gives the starting utilization
set pair_width [expr {2 * $macro_width + $pin_channel}]
set core_width [expr {4 * $pair_width + 3 * $pair_gap + 2 * $edge_gap}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set band_height [expr {$cell_area / $core_utilization / $core_width}]
set band_height [expr {ceil($band_height / $row_height) * $row_height}]
set macro_band [expr {2 * $macro_height + $row_gap + $macro_halo_y}]
set core_height [expr {ceil(($band_height + $macro_band) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
puts [format "outline %.2f x %.2f um, core %.2f x %.2f um, logic band %.2f um, cell area %.1f um2" \
  $die_width $die_height $core_width $core_height $band_height $cell_area]

# table macros
# pairs face each other across a pin channel, R180 to the west so the two output windows sit at opposite ends;
# lanes fill the pairs from the middle outwards with the high half mirrored, so each class register sits between its two tables
set core_left [expr {$core_margin + $edge_gap}]
set core_top [expr {$core_margin + $core_height}]
set upper_y [expr {$core_top - $macro_height}]
set lower_y [expr {$upper_y - $row_gap - $macro_height}]
set slots {
  0 {0 1 0} 1 {0 1 1} 2 {0 0 0} 3 {0 0 1}
  4 {1 1 0} 5 {1 1 1} 6 {1 0 0} 7 {1 0 1}
}
set channels {}
dict for {lane slot} $slots {
  lassign $slot row pair_in_half side
  foreach half {0 1} {
    if {$half == 0} {
      set pair [expr {$pair_in_half}]
      set west [expr {1 - $side}]
    } else {
      set pair [expr {3 - $pair_in_half}]
      set west $side
    }
    set pair_x [expr {$core_left + $pair * ($pair_width + $pair_gap)}]
    set y [expr {$row == 0 ? $lower_y : $upper_y}]
    if {$west} {
      set x $pair_x
      set orientation R180
    } else {
      set x [expr {$pair_x + $macro_width + $pin_channel}]
      set orientation R0
    }
    place_macro -macro_name [dict get $tables $lane $half] -location [list $x $y] -orientation $orientation
    dict set channels $pair [list [expr {$pair_x + $macro_width}] [expr {$pair_x + $macro_width + $pin_channel}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# channel mouths
# the table outputs leave each channel at its south end, so global placement keeps cells out of the mouth to leave room for the wires
set band_top [expr {$lower_y - $macro_halo_y}]
dict for {pair span} $channels {
  lassign $span x1 x2
  create_blockage -region [list [expr {$x1 - 4}] [expr {$band_top - $mouth_depth}] [expr {$x2 + 4}] $band_top] -soft
}

# channels and clock pockets
# the channels are blocked for placement, except a pocket of rows beside each table clock pin that lies far from the
# logic band; from the band the last wire to that pin would be up to 100 um long and too slow for the clock slew limit,
# so the pocket holds the table's clock buffer and nothing else, and the place stage closes it like the channel
set core_top [expr {$core_margin + $core_height}]
set channel_bottom [expr {floor(($band_top - $core_margin) / $row_height) * $row_height + $core_margin}]
dict for {pair span} $channels {
  lassign $span x1 x2
  set pockets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $table_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked]} {
        continue
      }
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$pin_x > $x1 - 1 && $pin_x < $x2 + 1 && $pin_y - $band_top > $clock_pocket_reach} {
        set bottom [expr {floor(($pin_y - $clock_pocket_height / 2 - $core_margin) / $row_height) * $row_height + $core_margin}]
        lappend pockets [list $bottom [expr {$bottom + $clock_pocket_height}]]
      }
    }
  }
  set y $channel_bottom
  foreach pocket [lsort -real -index 0 $pockets] {
    lassign $pocket bottom top
    if {$bottom > $y} {
      create_blockage -region [list $x1 $y $x2 $bottom]
    }
    set y [expr {max($y, $top)}]
  }
  if {$y < $core_top} {
    create_blockage -region [list $x1 $y $x2 $core_top]
  }
}

# pins on the spine edge
# hits sit above the positions of their segment, the control pins gather round the clock at the middle
set port_names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set segments [llength [lsearch -all -glob $port_names {hit_found\[*}]]
set segment_width [expr {$core_width / $segments}]
for {set segment 0} {$segment < $segments} {incr segment} {
  set x [expr {$core_margin + ($segment + 0.5) * $segment_width}]
  set names [list hit_found\[$segment\]]
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend names hit_lane\[[expr {3 * $segment + $bit}]\]
  }
  set offset -1.5
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_hits -location [list [expr {$x + $offset * 0.96}] 0] -force_to_die_boundary
    set offset [expr {$offset + 1}]
  }
}

set west_group {}
foreach pattern {cls_code txt_valid txt_keep txt_last adv rst} {
  lappend west_group {*}[lsearch -all -inline -regexp $port_names "^${pattern}(\\\[|\$)"]
}
set east_group {}
foreach pattern {scan_en cfg_valid cfg_write cfg_addr cfg_wdata cfg_flush cfg_clear cfg_rdata cfg_busy} {
  lappend east_group {*}[lsearch -all -inline -regexp $port_names "^${pattern}(\\\[|\$)"]
}
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer_control -location [list $middle 0] -force_to_die_boundary
set x [expr {$middle - [llength $west_group] * $pin_pitch}]
foreach port $west_group {
  place_pin -pin_name $port -layer $pin_layer_control -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}
set x [expr {$middle + $pin_pitch}]
foreach port $east_group {
  place_pin -pin_name $port -layer $pin_layer_control -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

# scan pins on the outer edge
# the engine's scan ports are on the die edge that this edge meets, so each chain's pins stand above the two ends
# of its strip of the logic band, and the chain runs between them; in the mirrored tiles this is the south edge
set chains [llength [lsearch -all -glob $port_names {scan_in\[*}]]
set strip_width [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip_left [expr {$core_margin + $chain * $strip_width}]
  place_pin -pin_name scan_in\[$chain\] -layer $pin_layer_scan \
    -location [list [expr {$strip_left + $scan_pin_inset * $strip_width}] $die_height] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $pin_layer_scan \
    -location [list [expr {$strip_left + (1 - $scan_pin_inset) * $strip_width}] $die_height] -force_to_die_boundary
}
