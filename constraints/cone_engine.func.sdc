# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The template banks and the vertex table come with a typical view only, so their arcs carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# TEST CONTROL
# Scan enable is held low so that the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
# Every data port faces a register in the spine beside the engine, through a BUFx4 and a few
# microns of wire, and the clock tap is driven by the last buffer of its H-tree leg.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.5 [all_outputs]

# PORT BUDGETS
# The hop from a spine register to an engine register is split so that each side keeps margin.
source /opt/signoff/sdc.tcl
set tap [at_mean_arrival clk]
set input_late 150
set input_early 10
set output_late 150
set output_early -20

# broadcast
set_input_delay {*}$tap -max $input_late [get_ports {bc_valid bc_last bc_data[*]}]
set_input_delay {*}$tap -min $input_early [get_ports {bc_valid bc_last bc_data[*]}]
set_output_delay {*}$tap -max $output_late [get_ports bc_ready]
set_output_delay {*}$tap -min $output_early [get_ports bc_ready]

# seed
set_input_delay {*}$tap -max $input_late [get_ports {seed_valid seed_data[*]}]
set_input_delay {*}$tap -min $input_early [get_ports {seed_valid seed_data[*]}]

# score
set_output_delay {*}$tap -max $output_late [get_ports {score_valid score_data[*]}]
set_output_delay {*}$tap -min $output_early [get_ports {score_valid score_data[*]}]

# configuration
set_input_delay {*}$tap -max $input_late [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$tap -min $input_early [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]

# reset, synchronous and registered in the spine
set_input_delay {*}$tap -max $input_late [get_ports rst_n]
set_input_delay {*}$tap -min $input_early [get_ports rst_n]

# scan
set_input_delay {*}$tap -max $input_late [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$tap -min $input_early [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$tap -max $output_late [get_ports scan_out[*]]
set_output_delay {*}$tap -min $output_early [get_ports scan_out[*]]
