# core grid
# M1 and M2 rails follow the rows, M5 straps cross them and M6 straps carry the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# table macros
# their supply pins are M4 bars, so each macro gets its own M5 straps tied down to them and up to the M6 straps
define_pdn_grid -name tables -macro -cells $table_master -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
