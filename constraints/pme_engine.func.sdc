# core clock
create_clock -name clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the class and table macros have a typical view only, so they take twice the derate
foreach memory {fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$memory]
}

# drivers and loads
# the engine's own timing view is written without a driving cell, which would otherwise be counted into every arc
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports m_axis_*]

source /opt/signoff/sdc.tcl
# a flat run of both levels names the reference pins that the top alone gives, so that the budgets count from the
# same register as at sign-off and not from the mean of the partitions' registers too
if {[info exists ::flat_reference]} {
  set core [list -clock clk -reference_pin [get_pins [dict get $::flat_reference clk]]]
  set ring [list -clock ring_clk -reference_pin [get_pins [dict get $::flat_reference ring_clk]]]
} else {
  set core [at_mean_arrival clk]
  set ring [at_mean_arrival ring_clk]
}

# text from the adjacent decompressor
set_input_delay {*}$core -max 360 [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$core -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# events to the distant result DMA
set_input_delay {*}$core -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 450 [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]

# ring between the engines
set_input_delay {*}$ring -max 2250 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2250 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan
# functional operation holds scan_en at 0, which the interface requires, so it has no budget here; the shift mode times it
set_case_analysis 0 [get_ports scan_en]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports scan_in\[$chain\]]
  lappend core_scan_out [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core -max 450 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 450 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
# chain 20 holds the ring_clk flops
set_input_delay {*}$ring -max 450 [get_ports {scan_in[20]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring -max 450 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[20]}]

# reset pins
# rst_n and ring_rst_n are asynchronous and each enters its own reset synchroniser, so they get a bound of one core period and no hold check
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring_clk and clk crossings
# the two clocks are asynchronous; every crossing is a Gray pointer or toggle into a two-flop synchroniser, or a word held until
# its synchronised flag arrives, so the paths get a bound of one core period to keep the skew between bits small and no hold check
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
