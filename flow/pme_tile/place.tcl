# write data by channel
# every staging bit drives the write data of all sixteen tables, so it gets one buffer at the mouth of each pin channel
# that drives the four tables of that channel; left to repair_design, the bus became about 2,500 short nets that each
# climbed over the lower row on M5, where the table outputs already take most of the tracks;
# the buffers and their nets are kept from repair, so that hold delay goes ahead of them on the shared bit
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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
