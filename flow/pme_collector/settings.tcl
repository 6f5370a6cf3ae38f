# floorplan
set core_utilization 0.62
set core_margin 1.08
set outline_height 334.26
set event_master fakeregfile_128x64
set event_bank_pattern {g_bank\\?\[(\d+)}
set macro_halo_x 3.24
set macro_halo_y 1.08
set output_window 17.28
set tap_distance 25
set pin_layers {M4 M6}
set hit_pitch 0.288
set pin_pitch 0.096

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

# placement
set place_density 0.68

# global route
set layer_adjustment 0.25

# scan
# the shift constraints give scan_en a minimum delay of 100 ps outside, the top's share
set scan_enable_min_delay 100
set scan_chains {clk {0 1}}
set scan_strip_axis y
set scan_not_last {}
set scan_band_height 10.0

# route
# the global router leaves a few gcells just over the adjusted capacity beside the banks, all with free tracks,
# which detailed routing closes
set route_overflow_limit 20
