# core clock
create_clock -name clk -period 900 [get_ports clk]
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
# abstract views are written without a driving cell, which would otherwise be counted into every arc
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# class codes and beat metadata
# the top spends up to 700 ps from its class SRAM clock to the east tiles' pins (218 ps read, 10% derate, about 500 um of
# repeated spine), so the class input register sits at the pins; the earliest change is the SRAM's read less its derate
set_input_delay {*}$outside -max 700 [get_ports {cls_code[*]}]
set_input_delay {*}$outside -min 150 [get_ports {cls_code[*]}]
# the metadata leaves a copy register that the top keeps beside each tile's pins, so the top needs 375 ps and the tile
# keeps 498 ps to work out the packing selects (about ten cells)
set_input_delay {*}$outside -max 375 [get_ports {txt_valid txt_keep[*] txt_last}]
set_input_delay {*}$outside -min 0 [get_ports {txt_valid txt_keep[*] txt_last}]

# pipeline advance
# adv leaves a top register beside the tile pins, so 150 ps is the top's share and the tile has the rest for its clock gates and enables
set_input_delay {*}$outside -max 150 [get_ports adv]
set_input_delay {*}$outside -min 0 [get_ports adv]

# reset
set_input_delay {*}$outside -max 200 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# configuration bus
# the spine drives the bus straight from its own registers, which cost the top 250 ps with the wire to the pins;
# read data gets half the period on each side because the top selects among the partitions before its register
set_input_delay {*}$outside -max 250 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_flush cfg_clear}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_flush cfg_clear}]
set_output_delay {*}$outside -max 450 [get_ports {cfg_rdata[*] cfg_busy}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata[*] cfg_busy}]

# hits to the spine register
# the stage 8 register stands in the spine up to 125 um from the tile edge, so the top keeps 500 ps and the tile 373 ps from its hit register
set_output_delay {*}$outside -max 500 [get_ports {hit_found[*] hit_lane[*]}]
set_output_delay {*}$outside -min 0 [get_ports {hit_found[*] hit_lane[*]}]

# scan
# functional operation holds scan_en at 0, which the interface requires, so it has no budget here; the shift mode times it
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# staging register to table write data
# the staging register never changes in a cycle in which a table is written, which an assertion in the tile's
# configuration block holds in every simulation, so the write data is stable from the edge before the write;
# the hold check moves back by one cycle, which saves about 2,000 hold buffers on the 4,096 write data pins
set_multicycle_path -hold 1 -from [get_cells {u_config.g_staging*.value*}] -to [get_pins {*u_table.u_ram/wd_in*}]
