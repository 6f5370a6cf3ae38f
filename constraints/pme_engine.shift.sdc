# tester clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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

# ports on the core clock
# scan_en is left free in this mode, so that its paths to every scan flop's select and every clock gate's test enable
# are timed against the tester's budget, and the functional paths are timed at the tester's period with it
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready scan_en}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_inputs [get_ports scan_in\[$chain\]]
  lappend core_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ports on the ring clock
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
# chain 20 holds the ring_clk flops
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[20]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[20]}]
# scan_en also selects the ring_clk flops of chain 20, so it counts from both clocks; its paths from the core clock's
# delay to the ring_clk flops, and from the ring clock's to the core clock's registers, are not crossings, since the
# tester drives it with the clocks from one source, and each register's select is timed from its own clock's delay
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

# reset pins
# rst_n and ring_rst_n are asynchronous and each enters its own reset synchroniser, so they get a bound of one core period and no hold check
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring_clk and clk crossings
# the tester runs both clocks from one source, but the functional crossings stay synchronised, so they keep the functional bound
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
