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

# chains
# each clock's flops are cut into vertical strips, one a chain, and each strip is walked as a serpentine over bands of rows;
# the scan flops have only QN, so every flop passes its data on inverted and the shift test must expect that
set stitched 0
dict for {clock indexes} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock"
  }
  set flops [lsort -real -index 1 [dict get $domains $clock]]
  set count [llength $indexes]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set ordered {}
    foreach flop $strip {
      set band [expr {int([lindex $flop 2] / $scan_band_height)}]
      set key [expr {$band % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend ordered [list [lindex $flop 0] $band $key]
    }
    set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]
    set insts [lmap flop $ordered {lindex $flop 0}]

    set index [lindex $indexes $chain]

    # a synchroniser's first stage must not drive a scan output, so the last flop that is none ends the chain
    set position [llength $insts]
    set first_stage 1
    while {$first_stage && [incr position -1] >= 0} {
      set first_stage 0
      foreach pattern $scan_not_last {
        if {[string match $pattern [[lindex $insts $position] getName]]} {
          set first_stage 1
        }
      }
    }
    if {$position < 0} {
      error "chain $index on $clock holds only first stages of synchronisers"
    }
    set insts [concat [lrange $insts 0 $position-1] [lrange $insts $position+1 end] [list [lindex $insts $position]]]

    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $insts {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr stitched
    }

    # the scan output leaves its tie cell for the last flop
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      if {[llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $tie
          }
        }
        if {[llength [$old getITerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
    }
    $out connect $previous
    puts "scan chain $index on $clock: [llength $insts] flops"
  }
}
puts "scan stitch: $stitched flops"
