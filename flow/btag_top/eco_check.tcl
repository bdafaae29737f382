# TIMING ON THE FINAL WIRES, ONE CORNER A SESSION
# The ECO repairs with three corners loaded on the wires extracted before its edits and routes
# every net again; eco_hold.tcl then lifts short hold endpoints on the wires extracted after that
# routing, with three corners loaded, and writes its figures (reports/eco_repair.txt; the routing
# repair's own are kept in reports/eco_repair_routing.txt). This check reads the final database
# with those wires, one corner in a session as sign-off times it, and stops the flow when setup or
# hold reads more than TOLERANCE ps worse than the figure of the last repair at that corner. Scan
# enable is left free, as in the repair, so both modes are timed.
source flow/btag_top/setup.tcl
set corner [string tolower $::env(TOP_CORNER)]
set reports $build/reports
set tolerance 4.0

set repair {}
set figures [open $reports/eco_repair.txt]
foreach line [split [string trim [read $figures]] "\n"] {
  if {[llength $line] != 3} { error "eco check: unreadable line in eco_repair.txt: $line" }
  lassign $line name setup hold
  dict set repair $name [list $setup $hold]
}
close $figures
if {![dict exists $repair $corner]} { error "eco check: no repair figure for $corner" }
lassign [dict get $repair $corner] repair_setup repair_hold

read_asap7_libs [string toupper $corner] fakeram7_64x256
read_liberty $engine_views/cone_engine_$corner.lib
read_db $build/eco.odb
set_asap7_rc
set_mesh_rc
read_spef $build/eco_final.spef
set ::clock_tree_built 1
read_sdc_strict constraints/btag_top.func.sdc
unset_case_analysis [get_ports scan_en]
read_spef $build/eco_final.spef

# Sign-off holds the slew at the registers' clock pins to 60 ps at TT, which the SDC does not
# set, so the slew violations above leave it out: in run r18 (call 1) five flops of one leaf net
# read 68.1 ps at TT in sign-off, after this check had passed.
set clock_slew_limit 60.0
set slow_clock_pins {}
if {$corner eq "tt"} {
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "name==CLK"] {
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_limit} { lappend slow_clock_pins [format "%s %.1f ps" [get_full_name $pin] $slew] }
  }
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set slews [sta::max_slew_violation_count]
set result [open $reports/eco_check_$corner.txt w]
set line [format "eco check %s: setup %.1f ps (repair %.1f), hold %.1f ps (repair %.1f), %d slew violations" \
  $corner $setup $repair_setup $hold $repair_hold $slews]
puts $line
puts $result $line
report_checks -path_delay min -group_path_count 5 -format end > $reports/eco_check_${corner}_hold.rpt
report_checks -path_delay max -group_path_count 5 -format end > $reports/eco_check_${corner}_setup.rpt
close $result
if {$setup < $repair_setup - $tolerance || $hold < $repair_hold - $tolerance} {
  error [format "eco check %s: the final wires read more than %.0f ps worse than the repair" $corner $tolerance]
}
if {[llength $slow_clock_pins] > 0} {
  puts [join $slow_clock_pins "\n"]
  error "eco check $corner: [llength $slow_clock_pins] register clock pins over $clock_slew_limit ps"
}
# A pin over its slew limit fails sign-off's electrical check (run r17: 30 at FF, passed here).
if {$slews > 0} {
  error "eco check $corner: $slews pins over their slew limit on the final wires"
}
