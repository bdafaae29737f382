# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The event-store SRAMs come with a typical view only, so their arcs carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# The engines' template banks and vertex tables carry the engine SDC's 10% each way wherever a
# session times the engines from their netlists (flat timing, the views check's flat session);
# where the engines are Liberty cells no instance of these memories is timed.
set engine_srams [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x28}]
if {[llength $engine_srams]} {
  set_timing_derate -cell_delay -early 0.90 $engine_srams
  set_timing_derate -cell_delay -late 1.10 $engine_srams
}

# The engine's Liberty view holds each clock-to-output arc from the engine's late path with the
# derates set aside (write_timing_model), and the early path inside the engine is faster than
# that arc by more than the 5% above: its early arrival at an output over the view's arc of the
# same edge is 0.882 to 0.916 at SS, 0.887 to 0.918 at TT and 0.888 to 0.921 at FF (run r21's
# engine, scripts/view_ratio.tcl). With 0.95, hold through an engine output read up to 20.9 ps
# better than flat timing (model_edges). The view's cells take the smallest ratio of their corner,
# rounded down, as their early cell-delay derate; every engine port is registered, so only the
# clock-to-output arcs carry it. The corner is that of the engine view's library, and a session
# with several corners loaded takes the smallest of their figures. A session that reads the engine
# from its netlist (flat timing) has no such cell and keeps the 5% above.
set engine_early {ss 0.875 tt 0.882 ff 0.885}
set engine_cells [get_lib_cells -quiet */cone_engine]
if {[llength $engine_cells]} {
  set engine_derate ""
  foreach engine_cell $engine_cells {
    if {[regexp {^cone_engine_(ss|tt|ff)/} [get_full_name $engine_cell] -> engine_corner]} {
      set figure [dict get $engine_early $engine_corner]
    } else {
      # A stand-in for the engine before its views are built (sign-off's early runs) takes the
      # smallest figure of all corners.
      set figure [tcl::mathfunc::min {*}[dict values $engine_early]]
    }
    if {$engine_derate eq "" || $figure < $engine_derate} {
      set engine_derate $figure
    }
  }
  set_timing_derate -cell_delay -early $engine_derate $engine_cells
}

# TEST CONTROL
# Scan enable is held high so that every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ctl_edge [at_mean_arrival ctl_clk]

# tracks
set_input_delay {*}$core_edge -max 550 [get_ports {trk_valid trk_last trk_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {trk_valid trk_last trk_data[*]}]
set_output_delay {*}$core_edge -max 550 [get_ports trk_ready]
set_output_delay {*}$core_edge -min 0 [get_ports trk_ready]

# seeds
set_input_delay {*}$core_edge -max 450 [get_ports {seed_valid seed_last seed_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {seed_valid seed_last seed_data[*]}]
set_output_delay {*}$core_edge -max 450 [get_ports seed_ready]
set_output_delay {*}$core_edge -min 0 [get_ports seed_ready]

# scores
set_output_delay {*}$core_edge -max 500 [get_ports {score_valid score_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {score_valid score_data[*]}]
set_input_delay {*}$core_edge -max 500 [get_ports score_ready]
set_input_delay {*}$core_edge -min 0 [get_ports score_ready]

# cluster bus
set_input_delay {*}$core_edge -max 400 [get_ports {clu_in_valid clu_in_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {clu_in_valid clu_in_data[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports {clu_out_valid clu_out_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {clu_out_valid clu_out_data[*]}]

# control port
set_input_delay {*}$ctl_edge -max 4000 [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set_input_delay {*}$ctl_edge -min 0 [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set_output_delay {*}$ctl_edge -max 4000 [get_ports {ctl_ack ctl_rdata[*]}]
set_output_delay {*}$ctl_edge -min 0 [get_ports {ctl_ack ctl_rdata[*]}]

# scan chains, the last of them on ctl_clk, shifted by a tester at 100 MHz
set ctl_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set core_chains "0:[expr {$ctl_chain - 1}]"
set_input_delay {*}$core_edge -max 4000 [get_ports scan_in\[$core_chains\]]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in\[$core_chains\]]
set_output_delay {*}$core_edge -max 4000 [get_ports scan_out\[$core_chains\]]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out\[$core_chains\]]
set_input_delay {*}$ctl_edge -max 4000 [get_ports scan_in\[$ctl_chain\]]
set_input_delay {*}$ctl_edge -min 0 [get_ports scan_in\[$ctl_chain\]]
set_output_delay {*}$ctl_edge -max 4000 [get_ports scan_out\[$ctl_chain\]]
set_output_delay {*}$ctl_edge -min 0 [get_ports scan_out\[$ctl_chain\]]

# scan enable
# The tester settles scan enable during slow shift cycles before any capture edge, so the enable
# gets the whole core cycle and a buffer tree that reaches every flop within it.
set_input_delay {*}$core_edge 0 [get_ports scan_en]

# RESETS
# Both resets are asynchronous and enter only through their two-flop synchronizers. Their zero
# input delay only gives the paths a clock, the bound keeps the wire to each synchronizer within
# one functional core cycle, and hold has no meaning there.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ctl_edge 0 [get_ports ctl_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# CONTROL HANDSHAKE CROSSING
# The request and acknowledge levels cross through two-flop synchronizers, and the address, data and
# read data are held stable for the whole handshake. The bound keeps every crossing wire within one
# functional core cycle so that the synchronizer latency counted in the specification holds, and hold is void.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
