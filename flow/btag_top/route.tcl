source flow/btag_top/setup.tcl
source flow/btag_top/corners.tcl
source flow/btag_top/guides.tcl
set reports $build/reports

read_top_corners
read_db $build/balanced.odb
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

# REPAIR
# The slew margin covers the step from the global-route estimate to extraction, as in the engine.
repair_design -slew_margin 25 -cap_margin 10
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
puts "global route: [htree_guides] H-tree nets given straight guides"
puts "global route: [upper_clock_guides] upper register-tree nets given guides on M6 and M7"

# SLACK AT GLOBAL ROUTE
set_case_analysis 0 [get_ports scan_en]
foreach corner {ss ff} {
  puts [format "global route %s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
unset_case_analysis [get_ports scan_en]
check_cells

write_db $build/grouted.odb
