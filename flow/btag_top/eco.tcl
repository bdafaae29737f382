source flow/btag_top/setup.tcl
source flow/btag_top/corners.tcl
source flow/btag_top/guides.tcl
source flow/scripts/eco.tcl
set reports $build/reports

# DESIGN AND PARASITICS
# The typical corner is loaded beside the slow and fast ones, for the clock slew limit that
# sign-off sets there. The wires are extracted before the SDC is read, because its port budgets
# count from the register nearest the mean clock arrival, and sign-off picks that register with
# the wires in place. In run r12 the SDC was read first, its budgets counted from a register
# 20 ps later at FF than sign-off's, and cluster-bus inputs repaired here to +9.7 ps of hold read
# -10.3 ps in sign-off. The SPEF is read again after the SDC, so that the output loads it sets
# are timed.
read_top_corners {ss tt ff}
read_db $build/routed.odb
set_asap7_rc
set_asap7_dont_use
set_mesh_rc
eco_parasitics $build/eco.spef {ss tt ff}
set ::clock_tree_built 1
read_sdc_strict constraints/btag_top.func.sdc
unset_case_analysis [get_ports scan_en]
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/eco.spef
}
hold_bus_port_nets
eco_begin

# SLEW, SETUP AND HOLD
# Every edit that moves a cell or changes the clock ran at global route (balance.tcl), so that
# the hold repair here times wires that the routing keeps. Repair runs on the extracted wires.
# repair_design takes up what slew the extraction shows beyond the estimate, with repeaters of
# BUFx4 or larger: a repeater lands at the nearest free row, which beside an engine can be far
# from where repair meant it, and in a trial on run r12 a BUFx2 put at the spine edge drove
# 169 um to scan_out[44]'s port buffer in the strip under the south-east engine (372 ps).
# Hold gets 15 ps of margin: flat timing with the engines' own parasitics read the top's hold up
# to 8 ps worse at SS than the top alone. With 20 ps the repair of run r13 found 7,568 endpoints
# short and stopped at its buffer limit of 5% (1,762 buffers, RSZ-0060). In run r17 the limit
# of 10% stopped it at 3,550 buffers with the cluster-bus registers 3.7 ps short at FF, so the
# limit is 15%, and a repair that still reaches it keeps its buffers and says so.
foreach corner {ss tt ff} {
  puts [format "eco %s: setup %.1f ps, hold %.1f ps before" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
set_dont_use {BUFx2_* BUFx3_*}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use {BUFx2_* BUFx3_*}
repair_timing -setup -setup_margin 5 -skip_last_gasp
# The registers behind the cluster-bus inputs get 15 ps more of hold uncertainty in this repair
# alone (23 ps against the SDC's 8). Their input budgets count from the register nearest the mean
# clock arrival, which flat timing picks among the engines' registers too: in run r16 (call 6) it
# read the hold of clu_in_data[509] into u_station0/out_data[509] 7.6 ps worse at FF than the top
# alone (-6.6 against +1.0 ps), after the routing of every net had taken it from the repair's
# +15 ps to -3.5 ps and the hold step's one swap back to +0.1 ps.
set bus_clock_pins {}
foreach path [find_timing_paths -from [get_ports clu_in_*] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set register [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$register ne ""} { lappend bus_clock_pins {*}[get_pins -quiet -of_objects $register -filter "name==CLK"] }
}
set bus_clock_pins [lsort -unique $bus_clock_pins]
if {[llength $bus_clock_pins] == 0} { error "no register behind the cluster-bus inputs" }
set_clock_uncertainty -hold 23 $bus_clock_pins
puts "eco: [llength $bus_clock_pins] cluster-bus input registers repaired with 23 ps of hold uncertainty"
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 15} message]} {
  puts "eco: hold repair stopped: $message"
}
unset_clock_uncertainty -hold $bus_clock_pins

# The repair's own figures. The routing below moves the hold of nets that the repair did not
# touch, so eco_hold.tcl times the routed wires again and writes the figures that the one-corner
# checks (eco_check.tcl) hold them to.
set figures [open $reports/eco_repair.txt w]
foreach corner {ss tt ff} {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps after" $corner $setup $hold]
  puts $figures [format "%s %.2f %.2f" $corner $setup $hold]
}
close $figures

set ::eco_before_route straight_guides
eco_finish M2-M7 M6-M7 $reports/eco_drc.rpt
global_connect

# SLEW ON THE ROUTED WIRES
# The repair above times new and changed nets on estimates. In run r17 the routing of every net
# then took two scan-enable nets of the spine (92 and 48 pins, driven by BUFx24 buffers, 90.5 and
# 49.9 um of wire with 246 and 136 vias) over the 320 ps limit at every corner (up to 349 ps at
# FF, clone13674/A), and the setup of their scan-enable pins in the flow's timing from +13.0 to
# -86.2 ps at SS. Here the routed wires are extracted, and while a net of 8 pins or more has a
# load over 300 ps at any corner, such nets are split (split_net) and every net is routed again,
# at most twice. The stage stops when a pin is then still over its limit.
# The nets of MIN_PINS pins or more with a load over LIMIT ps at any corner. With a PREFIX, each
# one driven by a buffer or inverter is split (split_net), its copy named PREFIX_N: the balance
# stage's split_slow_nets has taken the names eco_split_N already.
proc routed_slow_nets {min_pins limit {prefix ""}} {
  set block [ord::get_db_block]
  set slow 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] < $min_pins} { continue }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $limit} { continue }
    if {$prefix ne ""} {
      set driver [lindex [get_cells -of_objects [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]] 0]
      if {$driver eq "" || ![string match {[BI][UN][FV]*} [get_property $driver ref_name]]} {
        puts [format "eco: %s reads %.0f ps but has no buffer to copy" [$net getName] $worst]
        continue
      }
      split_net $block $net ${prefix}_$slow
    }
    incr slow
  }
  return $slow
}
# Each routing is written before its extraction, which drops the router's patches: written after
# it in run r17 (call 2), the database gave sign-off's routing check 3,000 spacing violations.
set round 0
while 1 {
  check_cells
  write_db $build/eco.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco_final.spef
  foreach corner {ss tt ff} {
    read_spef -corner $corner $build/eco_final.spef
  }
  set slow [routed_slow_nets 8 300.0]
  puts "eco: routing $round, $slow nets of 8 pins or more with a load over 300 ps"
  if {$slow == 0 || $round == 2} { break }
  incr round
  eco_begin
  puts "eco: [routed_slow_nets 8 300.0 eco_slew_$round] nets split"
  eco_finish M2-M7 M6-M7 $reports/eco_drc.rpt
  global_connect
}
# The router's own violations stop the stage: in run r17 (call 3) it left one, a Metal Spacing on
# M2 between clu_in_data[31] and u_engine_sw's obstruction, and sign-off's routing check failed on
# it. Routing every net again on the same guides gave the same wire and violation (trial on that
# database, 929 s). The wire ran in the open strip of the engine's outline beside its obstruction,
# which the floorplan now blocks (engine_edge_blockages).
set drc_report [open $reports/eco_drc.rpt]
set router_violations [regexp -all -line {^violation type:} [read $drc_report]]
close $drc_report
if {$router_violations > 0} {
  error "eco: the router left $router_violations violations ($reports/eco_drc.rpt)"
}
set over [sta::max_slew_violation_count]
if {$over > 0} {
  report_check_types -max_slew -violators
  error "eco: $over pins over their slew limit on the routed wires"
}
# eco.odb and eco_final.spef hold the last routing, for eco_hold.tcl and the checks.
