# clock pockets closed
# the pocket rows keep their rails and taps for the table clock buffers, and no other cell may use them; they are
# closed here and not in the floorplan, because the floorplan stage drops every row under a hard blockage
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lowest_table {}
set clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $table_master} {
    continue
  }
  set bottom [[$inst getBBox] yMin]
  if {$lowest_table eq "" || $bottom < $lowest_table} {
    set lowest_table $bottom
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      lappend clock_pins [lrange [$iterm getAvgXY] 1 2]
    }
  }
}
set band_top [expr {$lowest_table - round($macro_halo_y * $dbu)}]
set pocket_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $band_top} {
    lappend pocket_rows $row
  }
}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box yMin] >= $band_top} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# one site for each table clock buffer
# the blockage leaves out the site nearest each pocket's clock pin, where the clock tree stage fixes that buffer,
# and the taps, since a fixed cell under a hard blockage fails the placement check
set buffer_width [[[ord::get_db] findMaster $memory_clock_buffer] getWidth]
set reach [expr {round(($pin_channel + $macro_halo_x + 1.0) * $dbu)}]
set pocket_reach [expr {round($clock_pocket_height * $dbu)}]
foreach pin $clock_pins {
  lassign $pin pin_x pin_y
  set best {}
  foreach row $pocket_rows {
    set row_box [$row getBBox]
    set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    if {abs($row_y - $pin_y) > $pocket_reach || [$row_box xMax] < $pin_x - $reach || [$row_box xMin] > $pin_x + $reach} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    for {set x [$row_box xMin]} {$x + $buffer_width <= [$row_box xMax]} {incr x $site_width} {
      set free 1
      foreach box $taken {
        lassign $box x1 y1 x2 y2
        if {$x < $x2 && $x + $buffer_width > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
          set free 0
          break
        }
      }
      set distance [expr {abs($x + $buffer_width / 2 - $pin_x) + abs($row_y - $pin_y)}]
      if {$free && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $x [$row_box yMin] [expr {$x + $buffer_width}] [$row_box yMax]]
      }
    }
  }
  if {$best ne ""} {
    lappend taken [lrange $best 1 end]
  }
}

# blockages over the rest of each pocket row, joined across rows with the same span
set spans {}
foreach row $pocket_rows {
  set row_box [$row getBBox]
  set edges {}
  foreach box $taken {
    lassign $box x1 y1 x2 y2
    if {$y1 < [$row_box yMax] && $y2 > [$row_box yMin] && $x1 < [$row_box xMax] && $x2 > [$row_box xMin]} {
      lappend edges [list $x1 $x2]
    }
  }
  set x [$row_box xMin]
  foreach edge [lsort -integer -index 0 $edges] {
    lassign $edge x1 x2
    if {$x1 > $x} {
      lappend spans [list $x [$row_box yMin] $x1 [$row_box yMax]]
    }
    set x [expr {max($x, $x2)}]
  }
  if {$x < [$row_box xMax]} {
    lappend spans [list $x [$row_box yMin] [$row_box xMax] [$row_box yMax]]
  }
}
set blockages {}
foreach span [lsort -integer -index 2 [lsort -integer -index 0 [lsort -integer -index 1 $spans]]] {
  lassign $span x1 y1 x2 y2
  set joined 0
  for {set i [expr {[llength $blockages] - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $blockages $i] bx1 by1 bx2 by2
    if {$bx1 == $x1 && $bx2 == $x2 && $by2 == $y1} {
      lset blockages $i 3 $y2
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend blockages $span
  }
}
foreach box $blockages {
  create_blockage -region [lmap value $box {expr {$value / double($dbu)}}]
}
puts "clock pockets: [llength $pocket_rows] rows under [llength $blockages] blockages, [llength $taken] fixed or reserved sites"

# write data by channel
# every staging bit drives the write data of all sixteen tables, so it gets one buffer at the mouth of each pin channel
# that drives the four tables of that channel; left to repair_design, the bus became about 2,500 short nets that each
# climbed over the lower row on M5, where the table outputs already take most of the tracks;
# the buffers and their nets are kept from repair, so that hold delay goes ahead of them on the shared bit
set groups [dict create]
set lowest_table {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $table_master} {
    continue
  }
  set box [$inst getBBox]
  if {$lowest_table eq "" || [$box yMin] < $lowest_table} {
    set lowest_table [$box yMin]
  }
  if {[$inst getOrient] eq "R0"} {
    set channel [expr {[$box xMin] / double($dbu) - $pin_channel / 2}]
  } else {
    set channel [expr {[$box xMax] / double($dbu) + $pin_channel / 2}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match {wd_in*} [[$iterm getMTerm] getName]]} {
      dict lappend groups [list [$net getId] [format %.2f $channel]] [sta::db_to_sta_pin $iterm]
    }
  }
}

set mouth_y [expr {$lowest_table / double($dbu) - $macro_halo_y - 1.0}]
set buffers 0
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key net channel
  set buffer [insert_buffer -buffer_cell $write_data_buffer -load_pins [dict get $groups $key] \
    -location [list $channel $mouth_y] -buffer_name write_data -net_name write_data]
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  incr buffers
}
puts "write data: $buffers channel buffers"
