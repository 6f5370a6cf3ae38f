# functional ECO on the frozen tile's routed database
# the patch (build folder, eco_patch.tcl) is cut from the new synthesis by flow/eco_patch.py; frozen cells keep
# their places, and only the changed nets are routed again
set timing_corners {ss ff}
source flow/common.tcl
source flow/$level/settings.tcl
set frozen_dir $::env(FROZEN_DIR)
read_db $frozen_dir/6_final.odb
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $frozen_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
source $build_dir/eco_patch.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $build_dir/reports/eco_changes.txt w]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL" || $found eq ""} { error "no master $name" }
  return $found
}

# nets of the patch
# a new net is made once; a leaf is an existing register's or memory's output pin, or an input port, whose port
# buffer's output carries the signal inside the tile
proc patch_net {spec} {
  global block
  lassign $spec kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
      if {$net eq "NULL" || $net eq ""} { set net [odb::dbNet_create $block $first] }
      return $net
    }
    leaf {
      if {$first eq "pin"} {
        lassign [lrange $spec 2 end] instance pin
        set inst [$block findInst $instance]
        if {$inst eq "NULL" || $inst eq ""} { error "leaf instance $instance is not in the frozen tile" }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || $net eq ""} { error "leaf pin $instance/$pin is unconnected" }
        return $net
      }
      set port [$block findBTerm $second]
      if {$port eq "NULL" || $port eq ""} { error "no port $second" }
      set net [$port getNet]
      set sinks [$net getITerms]
      if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $sinks 0] getInst]
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal]} { return [$iterm getNet] }
        }
      }
      return $net
    }
  }
  error "bad net spec $spec"
}

# start of the incremental route: what follows is routed again
remove_fillers
global_route -start_incremental
set touched {}

# new logic
set added {}
foreach cell $eco_cells {
  lassign $cell name cell_master connections
  set inst [odb::dbInst_create $block [master $cell_master] $name]
  foreach connection $connections {
    lassign $connection pin spec
    set net [patch_net $spec]
    odb::dbITerm_connect [$inst findITerm $pin] $net
    dict set touched [$net getName] $net
  }
  lappend added $inst
}

set new_registers {}
foreach register $eco_registers {
  lassign $register name cell_master data output siblings
  set inst [odb::dbInst_create $block [master $cell_master] $name]
  foreach {pin spec} [list D $data QN $output] {
    set net [patch_net $spec]
    odb::dbITerm_connect [$inst findITerm $pin] $net
    dict set touched [$net getName] $net
  }
  lappend added $inst
  lappend new_registers [list $inst $siblings]
}

# changed registers take their data from the new cones; the old cones' cells that then drive nothing are removed
set dropped {}
foreach change $eco_changed {
  lassign $change name data
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} { error "changed register $name is not in the frozen tile" }
  set pin [$inst findITerm D]
  set old [$pin getNet]
  odb::dbITerm_disconnect $pin
  set new [patch_net $data]
  odb::dbITerm_connect $pin $new
  dict set touched [$old getName] $old
  dict set touched [$new getName] $new
  lappend dropped [$old getName]
}

# changed outputs: the port's buffer takes its input from the new cone, in place of the old driver
set reconnected_ports {}
foreach change $eco_outputs {
  lassign $change port_name data
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || $port eq ""} { error "changed output $port_name is not a port of the frozen tile" }
  set port_buffer ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "changed output $port_name has no port buffer"
  }
  set pin [$port_buffer findITerm A]
  set old [$pin getNet]
  odb::dbITerm_disconnect $pin
  set new [patch_net $data]
  odb::dbITerm_connect $pin $new
  dict set touched [$old getName] $old
  dict set touched [$new getName] $new
  lappend dropped [$old getName]
  lappend reconnected_ports [$port_buffer getName]
}

set removed {}
while {[llength $dropped]} {
  set net [$block findNet [lindex $dropped 0]]
  set dropped [lrange $dropped 1 end]
  if {$net eq "NULL" || $net eq ""} continue
  if {[llength [$net getBTerms]]} continue
  set sinks 0
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set source [$iterm getInst] } else { incr sinks }
  }
  if {$sinks > 0 || $source eq ""} continue
  set master_name [[$source getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|fake)} $master_name] || [$source isBlock]} continue
  set outputs_used 0
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne "" && [$iterm getNet] ne $net} {
      set outputs_used 1
    }
  }
  if {$outputs_used} continue
  foreach iterm [$source getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || $input eq "" || [$iterm isOutputSignal]} continue
    if {[$input getSigType] ne "SIGNAL"} continue
    dict set touched [$input getName] $input
    lappend dropped [$input getName]
  }
  lappend removed "[$source getName] $master_name"
  dict unset touched [$net getName]
  odb::dbInst_destroy $source
  odb::dbNet_destroy $net
}

set changed_names {}
foreach change $eco_changed {
  dict set changed_names [lindex $change 0] 1
}
# a port's buffer counts as a changed register for placement: the cell that drives it starts beside it
foreach name $reconnected_ports {
  dict set changed_names $name 1
}
set tap_located {}
# taps on frozen nets
# a frozen net that the patch taps feeds its new loads through one buffer of their own, and keeps its frozen sinks on
# its frozen driver: repair in an earlier trial buffered two tapped nets of the read-back path for the new loads, and a
# frozen path through them lost about 100 ps. The tapped net itself is then held like any other frozen net
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set tapped {}
set tap_index 0
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[catch {$net getName}]} continue
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set new_sinks {}
  set frozen_sinks 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set is_new [dict exists $added_names [$inst getName]]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      if {$is_new} { set driver new }
      continue
    }
    set is_changed_d [expr {[dict exists $changed_names [$inst getName]] && [[$iterm getMTerm] getName] eq "D"}]
    if {$is_new || $is_changed_d} { lappend new_sinks $iterm } else { incr frozen_sinks }
  }
  if {$driver eq "new" || ![llength $new_sinks] || !$frozen_sinks} continue
  if {$driver eq "" && ![llength [$net getBTerms]]} continue
  set tap_net [odb::dbNet_create $block eco_net_tap_$tap_index]
  set buffer [odb::dbInst_create $block [master BUFx4_ASAP7_75t_R] eco_tap_$tap_index]
  incr tap_index
  foreach iterm $new_sinks {
    odb::dbITerm_disconnect $iterm
    odb::dbITerm_connect $iterm $tap_net
  }
  odb::dbITerm_connect [$buffer findITerm A] $net
  odb::dbITerm_connect [$buffer findITerm Y] $tap_net
  dict set touched [$tap_net getName] $tap_net
  dict set tapped $name 1
  lappend added $buffer
  dict set added_names [$buffer getName] 1
  if {$driver ne ""} {
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set tap_located [$buffer getName] 1
  }
}
puts "eco: [dict size $tapped] frozen nets tapped through a buffer of their own"

# pinned cells: the tap buffers here, and the clock's leaf buffers below, are legalised on their own next to the frozen
# driver that they hang on, before the rest of the patch takes the free sites, and keep those places. Legalised among
# the whole patch, with its padding, they landed up to 13 um away, and the frozen request_clear net, rerouted to its
# tap, went from 2.2 to 29.6 um and made a frozen table address path 58 ps late
set pinned {}
proc legalise_pinned {cells} {
  global block pinned
  set others {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] >= 0} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED LOCKED}} {
      lappend others [list $inst $status]
      $inst setPlacementStatus LOCKED
    } elseif {$status eq "NONE" || $status eq "UNPLACED"} {
      lappend others [list $inst NONE]
    }
  }
  detailed_placement
  foreach entry $others {
    lassign $entry inst status
    if {$status eq "NONE"} {
      $inst setPlacementStatus NONE
    } else {
      $inst setPlacementStatus $status
    }
  }
  foreach inst $cells {
    lappend pinned $inst
  }
}
set tap_cells {}
foreach inst $added {
  if {[dict exists $tap_located [$inst getName]]} { lappend tap_cells $inst }
}
legalise_pinned $tap_cells

# placement
# each new cell starts at the mean of the placed cells that it connects to, and the cells that only connect to new
# cells follow in later passes; frozen cells are locked while the legaliser places the new ones. Two kinds start
# elsewhere. A cell that drives a changed register's data pin starts at that register, since the last gate's wire
# carried up to 48 fF to the mask registers when it stood at the mean. A flag register starts at the cell that
# drives its data pin: its output reaches the mask registers under the three-cycle exception, while its data comes
# from the interface in one cycle (placed at the mean of its loads, the flags spread over 180 um of the band, 88 um
# from their write logic, and missed setup by up to 306 ps)
set flag_registers {u_config.anchor*}
set located $tap_located
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    if {[dict exists $located [$inst getName]]} continue
    set xs {}
    set ys {}
    set iterms [$inst getITerms]
    foreach pattern $flag_registers {
      if {[string match $pattern [$inst getName]]} {
        set iterms [list [$inst findITerm D]]
      }
    }
    foreach iterm $iterms {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} continue
      foreach other [$net getITerms] {
        if {[dict exists $changed_names [[$other getInst] getName]]} {
          set iterms [list $iterm]
          break
        }
      }
    }
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[llength $iterms] == 1 && [$iterm isOutputSignal] && ![dict exists $changed_names [$peer getName]]} continue
        if {[$peer isPlaced] || [dict exists $located [$peer getName]]} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
      dict set located [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict exists $located [$inst getName]]} { error "[$inst getName] connects to nothing placed" }
}

set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# new cells keep two free sites on each side while they are legalised: started at the mean of their connections,
# 372 of them landed within 18 um of the configuration ports in one run, and the route there kept 430 violations
set eco_padding 2
proc padded {cells} {
  global pinned
  set result {}
  foreach inst $cells {
    if {[lsearch -exact $pinned $inst] < 0} { lappend result $inst }
  }
  return $result
}
foreach inst $pinned {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -instances [padded $added] -left $eco_padding -right $eco_padding
detailed_placement
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# clocks
# a new register takes the leaf net of its nearest register on the same clock branch. Where a leaf would gain more
# than $leaf_new_sinks new sinks, they hang on buffers of their own on that leaf, at most $leaf_share_max registers
# each, so that the frozen leaf keeps its load and its registers their clock. One earlier run hung 30 flags on an
# 18-sink leaf, whose slew at the request registers went from 32 to 85 ps and whose launch came 28 ps later; another
# gave the flags copies of the leaf's driver on the leaf's input net, and the reloaded, rerouted input net made the
# request registers launch 20 ps later while the copies clocked the flags 44 ps before them. Behind a buffer on the
# leaf, the new registers capture a little after the frozen registers that feed them.
# Delay stages in front of those buffers, which gave the flags a later clock for their reset path in one run, broke
# the sign-off limit on the clock skew of port registers (45 ps; the flags sat 177 ps after the mean), so the flags'
# clear is registered in the patched RTL instead.
# The read-back register and the flags' clear register take the rst pin into their data, so they hang on the frozen
# leaf itself: behind a leaf buffer, the read-back register captured 25 ps late, and the hold repair for its reset
# from the pin put two buffers (82 ps) at its data pin, in front of its 64-to-1 select
set leaf_new_sinks 2
set leaf_share_max 12
set leaf_buffer_master BUFx4_ASAP7_75t_R
set leaf_direct_registers {u_config.flag_rdata* u_config.flag_clear*}
set leaf_groups {}
foreach entry $new_registers {
  lassign $entry inst siblings
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach name $siblings {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL" || $sibling eq ""} continue
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $sibling
    }
  }
  if {$best eq ""} { error "no clock sibling of [$inst getName] is in the frozen tile" }
  set clock [[$best findITerm CLK] getNet]
  set direct 0
  foreach pattern $leaf_direct_registers {
    if {[string match $pattern [$inst getName]]} { set direct 1 }
  }
  if {$direct} {
    odb::dbITerm_connect [$inst findITerm CLK] $clock
    dict set touched [$clock getName] $clock
    puts $report "clock [$inst getName] [$clock getName] from [$best getName]"
    continue
  }
  dict lappend leaf_groups [$clock getName] [list $inst [$best getName]]
}
set leaf_index 0
set leaf_buffers {}
foreach leaf_name [lsort [dict keys $leaf_groups]] {
  set group [dict get $leaf_groups $leaf_name]
  set leaf [$block findNet $leaf_name]
  dict set touched $leaf_name $leaf
  if {[llength $group] <= $leaf_new_sinks} {
    foreach member $group {
      lassign $member inst sibling
      odb::dbITerm_connect [$inst findITerm CLK] $leaf
      puts $report "clock [$inst getName] $leaf_name from $sibling"
    }
    continue
  }
  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  if {$leaf_driver eq ""} { error "leaf $leaf_name has no driver" }
  # split by position, so that each buffer serves registers that lie together
  set group [lsort -command {apply {{a b} {
    lassign [[lindex $a 0] getLocation] ax ay
    lassign [[lindex $b 0] getLocation] bx by
    expr {$ax == $bx ? $ay - $by : $ax - $bx}
  }}} $group]
  set buffers [expr {([llength $group] + $leaf_share_max - 1) / $leaf_share_max}]
  set share [expr {([llength $group] + $buffers - 1) / $buffers}]
  for {set first 0} {$first < [llength $group]} {incr first $share} {
    set members [lrange $group $first [expr {$first + $share - 1}]]
    set net [odb::dbNet_create $block eco_net_clk_$leaf_index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [master $leaf_buffer_master] eco_clk_$leaf_index]
    incr leaf_index
    odb::dbITerm_connect [$buffer findITerm A] $leaf
    odb::dbITerm_connect [$buffer findITerm Y] $net
    foreach member $members {
      lassign $member inst sibling
      odb::dbITerm_connect [$inst findITerm CLK] $net
      puts $report "clock [$inst getName] [$net getName] from $sibling, behind a buffer on $leaf_name"
    }
    lassign [$leaf_driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    lappend leaf_buffers $buffer
    dict set new_names [$buffer getName] 1
    dict set touched [$net getName] $net
  }
}
legalise_pinned $leaf_buffers
puts "eco: $leaf_index leaf buffers for new registers"

# the change's own exceptions name its new registers, so they are read once those exist
if {[info exists ::env(ECO_SDC)]} {
  read_sdc $::env(ECO_SDC)
}

# timing of the new paths, on estimates for their wires
# the new and changed nets take placement estimates, and the frozen nets that the patch left alone keep their
# extracted wires: a first trial that estimated every net saw frozen paths short by the estimate's error, and
# repair buffered frozen nets, which the router then took long ways round (a frozen table address pin at 405 ps slew)
estimate_parasitics -placement
set touched_file [open $build_dir/eco_touched_nets.txt w]
foreach name [dict keys $touched] {
  puts $touched_file $name
}
close $touched_file
puts [exec python3 flow/eco_spef.py $frozen_dir/6_final.spef $build_dir/eco_touched_nets.txt $build_dir/eco_frozen.spef]
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build_dir/eco_frozen.spef
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $build_dir/reports/eco_setup_placed.rpt

# frozen cells are neither resized nor removed, and frozen nets that the patch left alone get no buffer, so repair
# only buffers the new and changed nets and sizes the new cells; the estimates of the new nets read up to 220 ps
# better than the routed tile (the flags' reset from the rst pin, in the record's run with taps pinned), which
# repair keeps as margin
set eco_setup_margin 250
# repair sees only the endpoints that the patch's cells reach: a first trial that also saw the frozen tile's own
# endpoints within the margin, which repair may not change, stopped without buffering any new net
set patch_outputs {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || $net eq ""} continue
    set name [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "no timing pin $name" }
    lappend patch_outputs $pin
  }
}
set reached [get_fanout -from $patch_outputs -endpoints_only -flat]
set reached_names {}
foreach pin $reached {
  dict set reached_names [get_full_name $pin] 1
}
set memory_inputs [get_pins -of_objects [get_cells -filter "ref_name == $table_master"] -filter "direction == input"]
set unreached {}
foreach pin [concat [all_registers -data_pins] $memory_inputs [all_outputs]] {
  if {![dict exists $reached_names [get_full_name $pin]]} { lappend unreached $pin }
}
puts "eco: repair sees [dict size $reached_names] endpoints that the patch reaches, and leaves [llength $unreached] others"
set_false_path -to $unreached

set held_nets {}
# a frozen driver keeps its net as it was whenever a frozen sink remains on it: a tapped net, and a net that only lost
# a sink to a removed cell (an earlier trial buffered one of those in the frozen read-back path)
set locked_names {}
foreach inst $locked {
  dict set locked_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[dict exists $touched [$net getName]] && ![dict exists $tapped [$net getName]]} {
    set frozen_driver 0
    set frozen_sink 0
    foreach iterm [$net getITerms] {
      if {![dict exists $locked_names [[$iterm getInst] getName]]} continue
      if {[$iterm isOutputSignal]} { set frozen_driver 1 } else { set frozen_sink 1 }
    }
    if {!($frozen_driver && $frozen_sink)} continue
  }
  if {[string match eco_net_* [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
foreach inst [concat $locked $pinned] {
  $inst setDoNotTouch 1
}
# the new cells come from a synthesis that saw no wires, and single-width drivers on the decode and broadcast nets
# reached 290 to 330 ps of slew; a tighter slew limit while the patch is repaired sizes and buffers them first (the
# worst end, the flags' read-back, stood so far behind that setup repair set it apart without it)
set_max_transition 100 [current_design]
if {[info exists ::env(ECO_TOOL_SETTINGS)]} {
  source $::env(ECO_TOOL_SETTINGS)
}
repair_design -slew_margin 5
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 10
# hold buffers on a shared net, such as the reset's tap, also delay the net's setup paths, so setup is repaired again
# once they stand (two on the reset's tap cost the flags' reset path 83 ps in one run)
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap
foreach inst [concat $locked $pinned] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    lappend added $inst
    dict set new_names [$inst getName] 1
  }
}
foreach inst $pinned {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -instances [padded $added] -left $eco_padding -right $eco_padding
detailed_placement
set_placement_padding -instances [padded $added] -left 0 -right 0
foreach inst [concat $locked $pinned] {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed lose their old wires, so the router takes them again
foreach net [dict values $touched] {
  if {[catch {$net getName}]} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1


set fill_cells [concat {*}[lmap flavour $flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
filler_placement $fill_cells
global_connect
check_placement

# changed instances
set added_count 0
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} continue
  puts $report "added $name [[$inst getMaster] getName]"
  incr added_count
}
foreach entry $removed {
  puts $report "removed $entry"
}
foreach change $eco_changed {
  puts $report "reconnected [lindex $change 0] D"
}
foreach name $reconnected_ports {
  puts $report "reconnected $name A"
}
close $report
puts "eco: $added_count cells added, [llength $removed] removed, [llength $eco_changed] registers and [llength $reconnected_ports] port buffers reconnected"
write_db $build_dir/5_route.odb
