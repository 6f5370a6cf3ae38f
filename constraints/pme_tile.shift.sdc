# tester clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the table macros have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_64x256]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port
# the tester allows 4 ns outside the engine and the top's own wiring takes up to 0.5 ns more; scan_en is among the
# inputs and is left free in this mode, so that its paths to every scan flop's select and every clock gate's test
# enable are timed, and the functional paths are timed at the tester's period with it
set_input_delay {*}$outside -max 4500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
# the top reaches every partition's scan_en pin through the buffers at the root of its own enable tree, so at least
# 80 ps of the enable's earliest change stays outside; the top's timing of this pin's view and flat timing check it
set_input_delay {*}$outside -min 80 [get_ports scan_en]
set_output_delay {*}$outside -max 4500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# class codes
# the class codes come from the top's class SRAMs in this mode too, whose read data changes no earlier than 150 ps
# after the clock; taken at the tester's 0, their hold padding would break the functional budget of 700 ps
set_input_delay {*}$outside -min 150 [get_ports {cls_code[*]}]

# table write data in shift
# scan shift writes whatever the shifted staging and enable bits say into the tables, whose contents no scan test
# observes and which are loaded again after test, so the write data pins keep no hold check in this mode
set_false_path -hold -to [get_pins {*u_table.u_ram/wd_in*}]
