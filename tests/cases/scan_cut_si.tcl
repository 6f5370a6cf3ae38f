# the scan input of one flop in the middle of chain 1 is left open
set case_chain 1
set case_position 700
set case_pin SI
set case_net ""
