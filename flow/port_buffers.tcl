# a buffer at every input
# repair can merge an input's own buffer into the logic behind it, so each input whose net reaches anything but
# one buffer gets a new one
set block [ord::get_db_block]
if {![info exists port_buffer]} {
  set port_buffer BUFx4f_ASAP7_75t_R
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || [sta::is_clock [sta::db_to_sta_pin [lindex $iterms 0]]]} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer
  incr port_buffers
}
puts "input buffers added: $port_buffers"
