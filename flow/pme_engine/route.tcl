# event ready into the collector
# the collector's ready pin asks for about 140 ps of hold at FF and 45 ps of setup at SS, which leaves the top's part
# of the path a window of a few ps between hold at FF and setup at SS. Repair on the global routes leaves the path
# alone, so buffers go in front of the collector's pin and the port's own buffer takes the RVT flavour.
# the tree stage's hold repair can put buffers between the port's buffer and the pin, which close the window from
# the setup side; they are taken out, since the buffers below set the window
set ready_net [[[ord::get_db_block] findITerm u_collector/m_axis_tready] getNet]
set ready_chain {}
while {[string match hold* [[[$ready_net getFirstOutput] getInst] getName]]} {
  set hold_buffer [[$ready_net getFirstOutput] getInst]
  lappend ready_chain [$hold_buffer getName]
  set ready_net [[$hold_buffer findITerm A] getNet]
}
if {[llength $ready_chain]} {
  puts "ready path: hold buffers taken out: $ready_chain"
  remove_buffers {*}$ready_chain
}
# the window moves with the top's tree and the collector's view, so the cells are chosen from the extracted path:
# two LVT BUFx3 at the frozen top, and one behind a BUFx4 port buffer at the top with the anchored-literal ECO tile,
# whose registers run later (its make rule sets READY_PORT_BUFFER and READY_BUFFERS)
set ready_cells {BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_L}
if {[info exists ::env(READY_BUFFERS)]} {
  set ready_cells $::env(READY_BUFFERS)
}
foreach ready_cell $ready_cells {
  insert_buffer -buffer_cell $ready_cell -load_pins [get_pins u_collector/m_axis_tready] \
    -buffer_name ready_hold -net_name ready_hold
}
set ready_pin [[ord::get_db_block] findITerm u_collector/m_axis_tready]
set ready_buffers {}
set driver [[[$ready_pin getNet] getFirstOutput] getInst]
while {[string match ready_hold* [$driver getName]]} {
  lappend ready_buffers [$driver getName]
  set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
}
set port_buffer $driver
set port_master [[$port_buffer getMaster] getName]
if {[info exists ::env(READY_PORT_BUFFER)]} {
  $port_buffer swapMaster [[ord::get_db] findMaster $::env(READY_PORT_BUFFER)]
} elseif {[regsub {_ASAP7_75t_L$} $port_master {_ASAP7_75t_R} slower_master]} {
  $port_buffer swapMaster [[ord::get_db] findMaster $slower_master]
}
puts "ready path: [$port_buffer getName] [[$port_buffer getMaster] getName], $ready_buffers"

# scan inputs into the partitions
# flat timing clocks a tile's first scan flops up to about 145 ps after the top's reference register, some ps later
# than the tile's timing view tells the top's repair, which left the scan inputs' hold at -2.7 ps at SS; one RVT
# BUFx2 in front of each partition's scan input adds about 15 ps, against several ns of setup in shift mode
foreach pin [get_pins {u_tile*/scan_in* u_collector/scan_in*}] {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin
}
