# core grid
# M1 and M2 rails follow the rows, M5 straps tie them to M6 straps, which are the supply pins seen from the top
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# event banks
# the banks bring their supplies out as M4 bars, so each gets M5 straps of its own down to them and up to M6
define_pdn_grid -name banks -macro -cells $event_master -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
