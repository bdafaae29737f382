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
# short and stopped at its buffer limit of 5% (1,762 buffers, RSZ-0060), so the limit is 10%,
# and a repair that still reaches it keeps its buffers and says so.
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
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 10} message]} {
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
check_cells
write_db $build/eco.odb

# The routed wires are extracted once more for eco_hold.tcl and the checks.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_final.spef
