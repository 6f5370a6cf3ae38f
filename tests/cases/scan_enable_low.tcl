# one flop of chain 2 has its scan enable tied low, so it captures functional data while the chain shifts
set case_chain 2
set case_position 300
set case_pin SE
set case_net "1'b0"
