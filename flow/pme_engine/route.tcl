# the event ready path's cells, held out of the repairs (flow/pme_engine/route_early.tcl), are free again
unset_dont_touch [get_cells $ready_instances]
unset_dont_touch [get_nets $ready_nets]

# scan inputs into the partitions
# flat timing clocks a tile's first scan flops up to about 145 ps after the top's reference register, some ps later
# than the tile's timing view tells the top's repair, which left the scan inputs' hold at -2.7 ps at SS; one RVT
# BUFx2 in front of each partition's scan input adds about 15 ps, against several ns of setup in shift mode
foreach pin [get_pins {u_tile*/scan_in* u_collector/scan_in*}] {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin
}
