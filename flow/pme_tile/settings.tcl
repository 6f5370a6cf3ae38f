# floorplan
set core_utilization 0.56
set core_margin 1.08
set table_master fakeram7_64x256
set table_lane_pattern {lane\\?\[(\d+)}
set table_half_pattern {half\\?\[(\d+)}
set pin_channel 20.0
set pair_gap 2.16
set edge_gap 1.08
set row_gap 2.16
set macro_halo_x 1.08
set macro_halo_y 8.64
set mouth_depth 5.4
set clock_pocket_height 2.16
set clock_pocket_reach 10.0
set tap_distance 25
set pin_pitch 0.288
set pin_layer_hits M5
set pin_layer_control M3
set pin_layer_scan M5
set scan_pin_inset 0.05

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# placement
# with the pockets closed the cells fill 64% of the band's free sites before repair, which is the least density
# that global placement accepts
set place_density 0.64
set write_data_buffer BUFx6f_ASAP7_75t_R

# scan
# the shift constraints give scan_en a minimum delay of 80 ps outside, the top's share
set scan_enable_min_delay 80
set scan_chains {clk {0 1 2 3}}
set scan_not_last {}
set scan_band_height 10.0

# global route
# the upper layers carry no cell pins, so they keep back less for detailed routing
set layer_adjustments {M2-M3 0.25 M4-M6 0.15}

# clock tree and repair
# a skew bound of 30 ps pads the ungated leaves to the depth of the gated ones, 11 buffers deep; at 60 ps the mean
# arrival is 43 ps earlier, which cuts the clock variation that every port path pays, and fewer hold buffers follow
set cts_max_skew 60
# the place stage leaves one site of this width open in each clock pocket
set memory_clock_buffer BUFx4f_ASAP7_75t_R
# the packing selects miss setup from txt_keep at the mean clock, so their registers are clocked up to 30 ps
# later, within the port-register bound of 5% of the period
set port_skew_limit 30

# route
# the global router leaves a few dozen gcells just over the adjusted capacity in the logic band, all with free
# tracks, which detailed routing closes without violations
set route_overflow_limit 100
