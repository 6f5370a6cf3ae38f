# at the top, one collector flop on chain 17 has its scan enable tied low, which only a shift through the
# collector's own netlist can show
set case_level pme_engine
set case_chain 17
set case_position 5000
set case_pin SE
set case_net "1'b0"
