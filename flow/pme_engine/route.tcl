# event ready into the collector
# the collector's ready path is short and its clock pin is delayed to balance its registers with the top's, so sign-off
# saw this one path miss hold by 12.7 ps at FF while it kept 52 ps of setup at SS; repair on the global routes leaves
# it, so one buffer goes in front of the collector's pin
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins u_collector/m_axis_tready] \
  -buffer_name ready_hold -net_name ready_hold
