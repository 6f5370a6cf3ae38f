set block [ord::get_db_block]

# next flop of a chain, through the buffers and inverter pairs that repair put on the link
proc scan_successor {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 4} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set flop [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

# buffers left driving nothing once a chain link moves
proc prune_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# chains in clock order
# a chain stitched by place alone hops between leaves of the tree on almost every flop, and each hop across two
# gated branches then wants a hold buffer; each chain keeps its flops and ends, and its flops are grouped by leaf,
# the groups in the order in which the chain first reached them
set reordered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set head [$bterm getNet]
  if {$head eq "NULL"} {
    continue
  }
  set flops {}
  set flop [scan_successor $head]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [scan_successor [[$flop findITerm QN] getNet]]
  }
  if {[llength $flops] < 3} {
    continue
  }

  set last [lindex $flops end]
  set leaves [dict create]
  foreach flop [lrange $flops 0 end-1] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  # within a leaf, each next flop is the nearest one left
  set order [list [lindex $flops 0]]
  lassign [[lindex $flops 0] getLocation] x y
  dict for {leaf members} $leaves {
    set members [lsearch -all -inline -not -exact $members [lindex $flops 0]]
    while {[llength $members] > 0} {
      set best_index 0
      set best {}
      set position 0
      foreach member $members {
        lassign [$member getLocation] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set best_index $position
        }
        incr position
      }
      set next [lindex $members $best_index]
      lappend order $next
      lassign [$next getLocation] x y
      set members [lreplace $members $best_index $best_index]
    }
  }
  lappend order $last

  # the first and last flops keep their places, so the port connections stay
  set previous [[[lindex $order 0] findITerm QN] getNet]
  foreach flop [lrange $order 1 end] {
    set input [$flop findITerm SI]
    set old [$input getNet]
    $input disconnect
    prune_buffers $old
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  puts "scan chain $index: [llength $order] flops on [dict size $leaves] leaves"
  incr reordered
}
puts "scan reorder: $reordered chains"
