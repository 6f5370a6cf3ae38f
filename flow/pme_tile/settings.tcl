# floorplan
set core_utilization 0.56
set core_margin 1.08
set table_master fakeram7_64x256
set table_lane_pattern {lane\\?\[(\d+)}
set table_half_pattern {half\\?\[(\d+)}
set pin_channel 15.0
set pair_gap 2.16
set edge_gap 1.08
set row_gap 2.16
set macro_halo_x [expr {$pin_channel / 2 + 0.5}]
set macro_halo_y 4.32
set mouth_depth 5.4
set tap_distance 25
set pin_pitch 0.288
set pin_layer_hits M5
set pin_layer_control M3

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.62

# scan
set scan_chains {clk {0 1 2 3}}
set scan_not_last {}
set scan_band_height 10.0

# global route
set layer_adjustment 0.25
