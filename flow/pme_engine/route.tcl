# event ready into the collector
# the collector's ready path is short and its clock pin is delayed to balance its registers with the top's, so sign-off
# saw this one path miss hold by 12.7 ps at FF while it kept 52 ps of setup at SS; repair on the global routes leaves
# it, so one buffer goes in front of the collector's pin, and the port's own buffer takes the RVT flavour, which
# together add about 17 ps at FF for about 40 ps at SS
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins u_collector/m_axis_tready] \
  -buffer_name ready_hold -net_name ready_hold
set ready_pin [[ord::get_db_block] findITerm u_collector/m_axis_tready]
set ready_buffer [[[$ready_pin getNet] getFirstOutput] getInst]
set port_buffer [[[[$ready_buffer findITerm A] getNet] getFirstOutput] getInst]
set port_master [[$port_buffer getMaster] getName]
if {[regsub {_ASAP7_75t_L$} $port_master {_ASAP7_75t_R} slower_master]} {
  $port_buffer swapMaster [[ord::get_db] findMaster $slower_master]
}
puts "ready path: [$port_buffer getName] [[$port_buffer getMaster] getName], [$ready_buffer getName]"
