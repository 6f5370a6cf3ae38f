set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_master $found
    break
  }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

# event banks by master and path
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $event_master} {
    continue
  }
  if {![regexp $event_bank_pattern [$inst getName] -> bank]} {
    error "event bank [$inst getName] has no bank index in its path"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 4} {
  error "expected 4 event banks, found [dict size $banks]"
}
set master [[ord::get_db] findMaster $event_master]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# standard cell area with every flop already swapped for its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$cell getName] -> size flavour]} {
    set cell [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
}

# outline
# the height spans the die between the north and south die margins, so the width alone sets the starting utilization;
# each bank keeps its halo inside the core on all sides but the east, where it meets the core edge
set core_height [expr {floor(($outline_height - 2 * $core_margin) / $row_height) * $row_height}]
set bank_area [expr {($macro_width + $macro_halo_x) * ($macro_height + 2 * $macro_halo_y)}]
set core_width [expr {($cell_area / $core_utilization + 4 * $bank_area) / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
set free_area [expr {$core_width * $core_height - 4 * $bank_area}]
puts [format "outline %.2f x %.2f um, core %.2f x %.2f um, cell area %.1f um2, utilization %.3f" \
  $die_width $die_height $core_width $core_height $cell_area [expr {$cell_area / $free_area}]]

# event banks
# a column on the east edge with the pins facing the formation logic, two banks above and two below the output window,
# so the read data of all four meets the output register beside the m_axis pins
set middle [expr {$die_height / 2}]
set x [expr {$core_margin + $core_width - $macro_width}]
set step [expr {$macro_height + 2 * $macro_halo_y}]
set upper [expr {$middle + $output_window / 2 + $macro_halo_y}]
set lower [expr {$middle - $output_window / 2 - $macro_halo_y - $macro_height}]
set slots [list \
  [expr {$upper + $step}] \
  $upper \
  $lower \
  [expr {$lower - $step}]]
foreach bank [lsort -integer [dict keys $banks]] y $slots {
  set inst [dict get $banks $bank]
  set y [expr {round($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($macro_halo_x * $dbu)}] [expr {round($macro_halo_y * $dbu)}] \
    [expr {round($macro_halo_x * $dbu)}] [expr {round($macro_halo_y * $dbu)}]
}

# pins
# the west edge faces the spine: hits in literal order from north to south, split around the clock at the middle,
# with the configuration bus above; the m_axis pins face the die's east edge beside the output window
set port_names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
proc ports_of {port_names patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[lsearch -all -inline -regexp $port_names "^${pattern}(\\\[|\$)"]
  }
  return $found
}

proc place_column {names edge_x top pitch layers} {
  set y $top
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $edge_x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
    incr index
  }
  return $y
}

set literals [llength [ports_of $port_names hit_found]]
set north_hits {}
set south_hits {}
for {set literal 0} {$literal < $literals} {incr literal} {
  set names [list hit_found\[$literal\]]
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend names hit_lane\[[expr {3 * $literal + $bit}]\]
  }
  if {$literal < $literals / 2} {
    lappend north_hits {*}$names
  } else {
    lappend south_hits {*}$names
  }
}
set north_control [ports_of $port_names {adv adv_early rst scan_en}]
set south_control [ports_of $port_names {hit_valid hit_keep hit_last idle}]
set lane_pitch [expr {$hit_pitch / 4}]

place_pin -pin_name clk -layer [lindex $pin_layers 0] -location [list 0 $middle] -force_to_die_boundary
set top [expr {$middle + ([llength $north_control] + 1) * $pin_pitch + [llength $north_hits] * $lane_pitch}]
set cfg_pins [ports_of $port_names {cfg_valid cfg_write cfg_addr cfg_wdata cfg_flush cfg_rdata}]
place_column $cfg_pins 0 [expr {$top + ([llength $cfg_pins] + 2) * $pin_pitch}] $pin_pitch $pin_layers
set y [place_column $north_hits 0 $top $lane_pitch $pin_layers]
place_column $north_control 0 $y $pin_pitch $pin_layers
set y [place_column $south_control 0 [expr {$middle - $pin_pitch}] $pin_pitch $pin_layers]
place_column $south_hits 0 $y $lane_pitch $pin_layers

set event_pins [ports_of $port_names {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser m_axis_tdata}]
place_column $event_pins $die_width [expr {$middle + [llength $event_pins] * $pin_pitch / 2}] $pin_pitch $pin_layers

# scan pins on the east edge
# the chains are cut into a south and a north half, so each starts at the outer end of its half and ends in the
# output window beside the event pins, between the banks
set window_edge [expr {$output_window / 2 - 1.0}]
place_pin -pin_name {scan_in[0]} -layer [lindex $pin_layers 0] -location [list $die_width [expr {$core_margin + 2.0}]] -force_to_die_boundary
place_pin -pin_name {scan_out[0]} -layer [lindex $pin_layers 0] -location [list $die_width [expr {$middle - $window_edge}]] -force_to_die_boundary
place_pin -pin_name {scan_in[1]} -layer [lindex $pin_layers 0] -location [list $die_width [expr {$die_height - $core_margin - 2.0}]] -force_to_die_boundary
place_pin -pin_name {scan_out[1]} -layer [lindex $pin_layers 0] -location [list $die_width [expr {$middle + $window_edge}]] -force_to_die_boundary
