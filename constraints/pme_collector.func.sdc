# core clock
create_clock -name clk -period 900 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the event buffers have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
# abstract views are written without a driving cell, which would otherwise be counted into every arc
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]
set_load 10 [get_ports m_axis_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# hits and beat metadata from the spine
# the stage 8 register beside the farthest tile is up to 650 um away, so the top keeps 550 ps and the hit queue input has 323 ps
set_input_delay {*}$outside -max 550 [get_ports {hit_valid hit_keep[*] hit_last hit_found[*] hit_lane[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hit_valid hit_keep[*] hit_last hit_found[*] hit_lane[*]}]

# pipeline advance
# adv returns from a top register beside the collector pins, and adv_early goes to the register at mid-spine about 350 um away
set_input_delay {*}$outside -max 150 [get_ports adv]
set_input_delay {*}$outside -min 0 [get_ports adv]
set_output_delay {*}$outside -max 450 [get_ports adv_early]
set_output_delay {*}$outside -min 0 [get_ports adv_early]

# reset and status
set_input_delay {*}$outside -max 200 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]
set_output_delay {*}$outside -max 450 [get_ports idle]
set_output_delay {*}$outside -min 0 [get_ports idle]

# configuration bus
# the spine drives the bus straight from its own registers, which cost the top 250 ps with the wire to the pins;
# read data gets half the period on each side because the top selects among the partitions before its register
set_input_delay {*}$outside -max 250 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_flush}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_flush}]
set_output_delay {*}$outside -max 450 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata[*]}]

# events to the east edge
# the engine allows 450 ps outside its edge and the top's wires from the collector pins take up to 50 ps more
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 500 [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]

# scan
# functional operation holds scan_en at 0, which the interface requires, so it has no budget here; the shift mode times it
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
