# the output buffer of hit_found[5] becomes an inverter
set case_level pme_tile
set case_net {hit_found[5]}
set case_cell INVx2_ASAP7_75t_R
