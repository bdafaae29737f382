# CLOCK BALANCE STAGE, BETWEEN THE TREE AND GLOBAL ROUTE
# Delays ahead of early port registers, moves or sizes the drivers of slow register clock leaves
# and splits long nets with many loads (balance.tcl, flow/scripts/eco.tcl), on wires estimated from
# placement, and legalizes; then sizes the H-tree legs and the cluster-bus output buffers on a
# global route's estimate. These edits make and move cells through odb, which the global router's
# incremental mode does not follow: in the global-route stage they stopped it on EST-0104
# (inconsistent parasitics state) and crashed its legalization (GlobalRouter::addDirtyNet). Here
# they come before any route, so the global route, its repair and the ECO's extraction all see
# them. The limits sit under sign-off's for the step from the estimate to the extracted wires.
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
set ::clock_tree_built 1
read_sdc_strict constraints/btag_top.func.sdc
unset_case_analysis [get_ports scan_en]
hold_bus_port_nets
estimate_parasitics -placement

# Port registers are delayed from 25 ps ahead of the mean: at global route u_track_ingress/in_last_q
# read 45.3 ps ahead at SS where this estimate put it under 35 ps, and the extraction of run r13
# read it 52.4 ps ahead, over sign-off's 50 ps.
set register_pins [delay_early_port_registers 25.0]
# Leaf nets whose register clock pins read over 40 ps at TT on this estimate get their drivers
# moved or sized. Sign-off's limit is 60 ps. In run r18 (call 1) this estimate read
# clknet_4_7__leaf_u_bcast_pipe/seed_centre_clk at 49.4 ps, under the limit of 50 that stood
# here then, with its driver 52.6 um from its six sinks; on the routed wires sign-off read
# 68.1 ps at TT (1.38 times the estimate) and failed its clock check on five of the pins. The
# next slowest leaf read 35.4 ps here.
speed_slow_leaves $register_pins 40.0
split_slow_nets 17 270.0 ss
detailed_placement

# TAP BALANCE
# The global-route stage gives the H-tree's trunk, arms and legs straight guides on M6 and M7
# (htree_guides), so detailed routing runs them straight, and the taps are timed here on straight
# wires: the placement estimate, with the clock nets at M7's resistance and capacitance. This
# stage's own global route, which the taps were timed on up to run r15, sent the north-west leg
# 50 um round through the spine in call 5 of run r16 (38 guides on M6 against 15 in
# r15), and the stage sized the other three legs down to a tap 34 ps late that the straight leg
# of detailed routing would not have been.
set_wire_rc -clock -layer M7
estimate_parasitics -placement
balance_taps
set_asap7_rc

# BUS OUTPUT BUFFERS
# The cluster-bus output buffers are sized on the global router's estimate (cell swaps only).
# This route only serves the estimate: the global-route stage routes the block afresh. Run in the
# global-route stage around its incremental mode, the sizing stopped it on EST-0104 as well.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/balance_congestion.rpt
estimate_parasitics -global_routing
size_bus_outputs 260.0
detailed_placement
foreach corner {ss tt ff} {
  puts [format "balance %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
check_cells
write_db $build/balanced.odb
