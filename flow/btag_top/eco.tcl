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
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 10} message]} {
  puts "eco: hold repair stopped: $message"
}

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

# GUIDES FOR THE CORNER PORT NETS
# bus_guides gives each port net one run on M6, the layer of its pin, since nearly every net
# crosses an engine on its pin's row. Near the die's four corners 82 nets run the other way: their
# pins stand beside an engine, and their port buffers sit in the rows beyond its end, up to 20 um
# away at nearly the same x. A run on M6 there leaves the router no vertical layer inside its
# guides: in run r15 the ECO's routing took clu_in_data[17] over M3 to M7 with 23 vias, 19.9 um
# for 12.4 um straight, among the 34 other nets that climb the same 2 um at the south-west
# corner. Each net that rises more than it runs gets M5 and M7 as well over the box from its pin
# to its buffer. The global-route stage keeps the M6 run, since the ECO routes every net again.
# Returns the number of nets.
proc corner_bus_guides {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match clu_* [$bterm getName]]} { continue }
    set iterm [lindex [[$bterm getNet] getITerms] 0]
    set pin [$bterm getBBox]
    set cell [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set cell_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set cell_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {abs($pin_y - $cell_y) <= abs($pin_x - $cell_x)} { continue }
    set cols [lsort -integer [list [gcell_index $xs $pin_x] [gcell_index $xs $cell_x]]]
    set rows [lsort -integer [list [gcell_index $ys $pin_y] [gcell_index $ys $cell_y]]]
    set box [gcell_box $xs $ys [lindex $cols 0] [lindex $rows 0] [lindex $cols 1] [lindex $rows 1]]
    foreach layer {M5 M7} {
      odb::dbGuide_create [$bterm getNet] [$tech findLayer $layer] [$tech findLayer $layer] $box 0
    }
    incr count
  }
  if {$count == 0} { error "no cluster-bus port net rises more than it runs" }
  return $count
}

proc eco_guides {} {
  set straight [straight_guides]
  puts "eco: [corner_bus_guides] corner port nets given M5 and M7 over their rise"
  return $straight
}

set ::eco_before_route eco_guides
eco_finish M2-M7 M6-M7 $reports/eco_drc.rpt
global_connect
check_cells
write_db $build/eco.odb

# The routed wires are extracted once more for eco_hold.tcl and the checks.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_final.spef
