# static drop of the top on one rail, with each partition's current drawn along its supply straps
# the sign-off analysis ties the middles of a hardened block's supply pin pieces to one node, and so reads about their
# mean; here each partition's current is drawn at load points along its straps that are not tied together, at the
# pitch of the partition's own M5 straps, as its cells draw it, which gives the worst point of each strap
set net_name $::env(IR_NET)
set db_file [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "build/signoff/pme_engine/layout/final.odb"}]
set power_file [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "build/signoff/pme_engine/power/instances.tsv"}]
set sources_file [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "signoff/pme_engine.toml"}]
set out [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/checks/ir_partitions"}]
set supply 0.7
set limit_pct 2.25
set load_pitch 5.4
file mkdir $out

proc fail {text} {
  puts "ir $::net_name FAIL: $text"
  exit 1
}

set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "prepare"}]

# the load cells are new masters, which the timer only links in a new session, so the loads and feed points are
# drawn in one session and the grid is solved in a second
if {$stage eq "prepare"} {
  foreach file [list $db_file $sources_file] {
    if {![file exists $file]} { fail "missing $file" }
  }
  read_db $db_file
} else {
  foreach file [list $out/$net_name.odb $out/$net_name.loads.tsv $power_file] {
    if {![file exists $file]} { fail "missing $file" }
  }
  read_db $out/$net_name.odb
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL" || $net eq ""} { fail "no net $net_name" }

if {$stage eq "prepare"} {
# partitions' power from their own sign-off runs
set partition_power {}
foreach level {pme_tile pme_collector} {
  set report build/signoff/$level/report.json
  if {![file exists $report]} { fail "missing $report" }
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {"power_mw": ([0-9.eE+-]+)} $text -> milliwatts]} { fail "no power_mw in $report" }
  dict set partition_power $level [expr {$milliwatts / 1000.0}]
}

# load cells along the partitions' straps
# a 0.2 um square pin on M6 that sits on the strap, one cell for each load point
set lib [lindex [[ord::get_db] getLibs] 0]
set load_master [odb::dbMaster_create $lib pme_ir_load]
set side [expr {round(0.2 * $dbu)}]
$load_master setWidth $side
$load_master setHeight $side
$load_master setType CORE
set load_term [odb::dbMTerm_create $load_master $net_name INOUT [$net getSigType]]
set load_pin [odb::dbMPin_create $load_term]
set m6 [$tech findLayer M6]
odb::dbBox_create $load_pin $m6 0 0 $side $side
$load_master setFrozen

set partition_loads {}
set load_index 0
set load_list [open $out/$net_name.loads.tsv w]
# a partition's supply pin pieces are tied to one node of the instance, which would join its straps; the straps
# become plain wires of the net instead, and the instance leaves the net
set strap_wire [odb::dbSWire_create $net ROUTED]
foreach inst [$block getInsts] {
  set level [[$inst getMaster] getName]
  if {![dict exists $partition_power $level]} continue
  set iterm [$inst findITerm $net_name]
  if {$iterm eq "NULL" || $iterm eq ""} { fail "[$inst getName] has no $net_name pin" }
  lassign [$inst getLocation] origin_x origin_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} { fail "[$inst getName] stands $orient" }
  set straps {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $m6} continue
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      dict lappend straps "$y0 $y1" [list $x0 $x1]
    }
  }
  # pieces that touch or overlap make one strap
  set spans {}
  dict for {key pieces} $straps {
    set merged {}
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece x0 x1
      if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
      } else {
        lappend merged [list $x0 $x1]
      }
    }
    foreach span $merged {
      lappend spans [concat $key $span]
    }
  }
  set points {}
  foreach span $spans {
    lassign $span y0 y1 x0 x1
    odb::dbSBox_create $strap_wire $m6 [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
      [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] STRIPE
    set y [expr {$origin_y + ($y0 + $y1) / 2 - $side / 2}]
    set step [expr {round($load_pitch * $dbu)}]
    for {set x [expr {$origin_x + $x0 + $step / 2}]} {$x + $side <= $origin_x + $x1} {incr x $step} {
      lappend points [list $x $y]
    }
  }
  if {[llength $points] == 0} { fail "[$inst getName] has no M6 $net_name straps" }
  odb::dbITerm_disconnect $iterm
  set watts [expr {[dict get $partition_power $level] / [llength $points]}]
  foreach point $points {
    set load [odb::dbInst_create $block $load_master ir_load_[incr load_index]]
    $load setLocation {*}$point
    $load setPlacementStatus FIRM
    odb::dbITerm_connect [$load findITerm $net_name] $net
    puts $load_list "ir_load_$load_index\t[$inst getName]\t$watts"
  }
  dict set partition_loads [$inst getName] [llength $points]
}
close $load_list
if {[dict size $partition_loads] == 0} { fail "no partition instances" }

# feed points
# the supply pins become plain wires, and a square as wide as the strap at each feed point is the source
set handle [open $sources_file]
set text [read $handle]
close $handle
set start [string first "sources.$net_name = \[" $text]
if {$start < 0} { fail "no sources.$net_name in $sources_file" }
set end [string first "\n\]" $text $start]
set list [string range $text $start $end]
set feeds [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
if {[llength $feeds] == 0} { fail "no feed points for $net_name" }
set m9 [$tech findLayer M9]
set wire [odb::dbSWire_create $net ROUTED]
set strap_width 0
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m9} { set strap_width [expr {max($strap_width, min([$box getDX], [$box getDY]))}] }
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
if {$strap_width == 0} { fail "no M9 supply pins on $net_name" }
set port [lindex [$net getBTerms] 0]
set source_pin [odb::dbBPin_create $port]
set half [expr {$strap_width / 2}]
foreach {match x y} $feeds {
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $source_pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$source_pin setPlacementStatus FIRM

write_db $out/$net_name.odb
exit 0
}

# sheet and cut resistances
# the kit's wire table gives kilo-ohms a micron at each layer's minimum width; M8 and M9 have no entry and take M7's sheet
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set rc [open $rc_file]
set sheets {}
while {[gets $rc line] >= 0} {
  if {[regexp {set_layer_rc -layer (M[0-9]) -resistance (\S+)} $line -> layer kohms]} {
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    dict set sheets $layer [expr {$kohms * 1000 * $width}]
  } elseif {[regexp {set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> layer kohms]} {
    dict set sheets $layer [expr {$kohms * 1000}]
  }
}
close $rc
foreach layer {M8 M9} {
  dict set sheets $layer [dict get $sheets M7]
}
dict for {layer ohms} $sheets {
  [$tech findLayer $layer] setResistance $ohms
}

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# top cells' power from the sign-off power report
set scene [sta::cmd_scene]
set handle [open $power_file]
gets $handle header
if {[lindex [split $header "\t"] end] ne "total_w"} { fail "unexpected header in $power_file" }
set top_power {}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  set watts [lindex $fields end]
  if {![string is double -strict $watts]} { fail "unparsed line: $line" }
  if {$watts != 0} { dict set top_power [lindex $fields 0] $watts }
}
close $handle
# instance names in the database escape their brackets, the report's don't
set top_watts 0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $top_power $name]} {
    psm::set_inst_power $inst $scene [dict get $top_power $name]
    set top_watts [expr {$top_watts + [dict get $top_power $name]}]
    incr matched
  }
}
if {$matched != [dict size $top_power]} { fail "[expr {[dict size $top_power] - $matched}] instances of $power_file not found" }


# each partition's current is drawn by its load cells
set partition_loads {}
set load_owner {}
set handle [open $out/$net_name.loads.tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name owner watts
  set load [$block findInst $name]
  if {$load eq "NULL" || $load eq ""} { fail "no load cell $name" }
  psm::set_inst_power $load $scene $watts
  dict set load_owner $name $owner
  dict incr partition_loads $owner
}
close $handle
dict for {name count} $partition_loads {
  psm::set_inst_power [$block findInst $name] $scene 0
}
set load_index [dict size $load_owner]

analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

# worst drop, at the top's own cells and at each partition's load points
set handle [open $out/$net_name.voltage.csv]
gets $handle header
set worst [dict create top {0 -}]
dict for {name count} $partition_loads { dict set worst $name {0 -} }
set rows 0
while {[gets $handle line] >= 0} {
  lassign [split $line ,] instance terminal layer x y volts
  if {![string is double -strict $volts]} { fail "unparsed line: $line" }
  incr rows
  if {[dict exists $partition_loads $instance]} continue
  set key [expr {[dict exists $load_owner $instance] ? [dict get $load_owner $instance] : "top"}]
  set drop [expr {$net_name eq "VSS" ? $volts : $supply - $volts}]
  if {$drop > [lindex [dict get $worst $key] 0]} { dict set worst $key [list $drop "$instance ($x, $y)"] }
}
close $handle
if {$rows == 0} { fail "empty voltage file" }

set limit [expr {$supply * $limit_pct / 100}]
set verdict PASS
set report [open $out/$net_name.rpt w]
dict for {key value} $worst {
  lassign $value drop where
  set line [format "%-12s worst %.1f mV (%.2f%%) at %s" $key [expr {$drop * 1000}] [expr {$drop / $supply * 100}] $where]
  puts $line
  puts $report $line
  if {$drop > $limit} { set verdict FAIL }
}
set all [tcl::mathfunc::max {*}[lmap value [dict values $worst] {lindex $value 0}]]
set summary [format "ir %s worst %.1f mV %.2f%% limit %.2f%% loads %d top_w %.4f %s" $net_name [expr {$all * 1000}] \
  [expr {$all / $supply * 100}] $limit_pct $load_index $top_watts $verdict]
puts $summary
puts $report $summary
close $report
if {$verdict ne "PASS"} { exit 1 }
