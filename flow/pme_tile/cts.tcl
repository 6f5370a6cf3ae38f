# table clock buffers in the pockets
# detailed placement would move these buffers out of the closed pockets and back to the band, so each buffer that
# has a pocket is fixed on the site that the place stage left open for it beside its clock pin
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round(($pin_channel + $macro_halo_x + 1.0) * $dbu)}]
set pocket_reach [expr {round($clock_pocket_height * $dbu)}]
set closed {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set pocket_buffers 0
foreach entry $memory_clocks {
  set iterm [lindex $entry 0]
  set net [$iterm getNet]
  if {[llength [$net getITerms]] != 2} {
    continue
  }
  set buffer NULL
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set buffer [$driver getInst]
    }
  }
  if {$buffer eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set width [[$buffer getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    if {abs($row_y - $pin_y) > $pocket_reach || [$row_box xMax] < $pin_x - $reach || [$row_box xMin] > $pin_x + $reach} {
      continue
    }
    set nearby {}
    foreach box $closed {
      lassign $box x1 y1 x2 y2
      if {[$row_box yMin] < $y2 && [$row_box yMax] > $y1 && [$row_box xMin] < $x2 && [$row_box xMax] > $x1} {
        lappend nearby $box
      }
    }
    if {[llength $nearby] == 0} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    for {set x [$row_box xMin]} {$x + $width <= [$row_box xMax]} {incr x $site_width} {
      set free 1
      foreach box $nearby {
        lassign $box x1 y1 x2 y2
        if {$x < $x2 && $x + $width > $x1} {
          set free 0
          break
        }
      }
      set distance [expr {abs($x + $width / 2 - $pin_x) + abs($row_y - $pin_y)}]
      if {$free && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $x [$row_box yMin] [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    continue
  }
  lassign $best distance x y orientation
  $buffer setOrient $orientation
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  set box [$buffer getBBox]
  lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr pocket_buffers
}
puts "table clock buffers fixed in pockets: $pocket_buffers"
