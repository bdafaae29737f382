source flow/btag_top/setup.tcl
source flow/btag_top/corners.tcl
source flow/btag_top/balance.tcl
source flow/scripts/eco.tcl
set reports $build/reports

# The typical corner is loaded beside the slow and fast ones, for the clock slew limit that
# sign-off sets there.
read_top_corners {ss tt ff}
read_db $build/cts.odb
set_asap7_rc
set_asap7_dont_use
set_mesh_rc

# LAYERS
# Signals route M2 to M7. Clock nets that reach no register (the H-tree and the upper levels of
# the register trees) route on M6 and M7, and the leaf nets with the signals.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# CONSTRAINTS
# The SDC is read once the wires are estimated, because its port budgets count from the register
# nearest the mean clock arrival, and sign-off picks that register with the wires in place. The
# wires are estimated again after it, so that the output loads it sets are timed.
set ::clock_tree_built 1
read_sdc_strict constraints/btag_top.func.sdc
unset_case_analysis [get_ports scan_en]
hold_bus_port_nets
estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps, hold %.1f ps before repair" [worst_slack -max] [worst_slack -min]]

# CLOCK BALANCE
# Tap balance, early port registers and slow register clock leaves (balance.tcl), on the
# router's estimate and ahead of every repair.
# As after each repair below, the incremental route starts after the edits and before the
# legalization: started ahead of them, it stopped at its end on EST-0104 (inconsistent parasitics
# state).
balance_taps
set register_pins [delay_early_port_registers]
speed_slow_leaves $register_pins 50.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_balance.rpt
estimate_parasitics -global_routing

# REPAIR
# The slew margin covers the step from the global-route estimate to extraction, as in the engine.
# Long nets with many loads: in run r12 the scan-enable branches of u_port_sw and the broadcast
# pipe read up to 381 ps at SS against 320 ps, which repair_design left. Each buffered net with
# 16 loads or more and a load over 270 ps at SS is split in two, the far half taking a copy of its
# buffer, as in the engine's ECO. The cluster-bus output buffers are sized to 260 ps at SS.
repair_design -slew_margin 25 -cap_margin 10
split_slow_nets 17 270.0 ss
size_bus_outputs 260.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
estimate_parasitics -global_routing
global_connect
puts "global route: [bus_guides] cluster-bus port nets given straight guides"

# SLACK AT GLOBAL ROUTE
set_case_analysis 0 [get_ports scan_en]
foreach corner {ss tt ff} {
  puts [format "global route %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
unset_case_analysis [get_ports scan_en]
check_cells

write_db $build/grouted.odb
