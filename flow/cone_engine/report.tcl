source flow/scripts/asap7.tcl
source flow/scripts/reports.tcl
set build $::env(ENGINE_BUILD)
set reports $build/reports

read_asap7_libs SS {fakeram_256x64 fakeram7_64x28}
read_db $build/placed.odb
set_asap7_rc
read_sdc constraints/cone_engine.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# SETUP AT SS
# Ideal clocks before the tree, with the scan flops, clock gates, derates and uncertainty of the
# SDC. The flow times scan enable as a free input, and sign-off holds it low in func.
set flow_wns [worst_slack -max]
set flow_tns [total_negative_slack -max]
set_case_analysis 0 [get_ports scan_en]
set func_wns [worst_slack -max]
set func_tns [total_negative_slack -max]
set func_hold [worst_slack -min]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]

# DEEPEST PATHS
# Cell count, start, end and delay of the worst paths in func, so that an RTL path can be named.
set paths [open $reports/place_paths.txt w]
puts $paths "slack_ps arrival_ps cells startpoint endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_driver] && ![$pin is_top_level_port]} { incr cells }
  }
  puts $paths [format "%.1f %.1f %d %s %s" [get_property $path_end slack] \
    [sta::time_sta_ui [$path_end data_arrival_time]] $cells \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $paths

# CELLS AND AREA
set cells [count_cells]
set slvt_share [expr {100.0 * [dict get $cells SL] / [dict get $cells total]}]
set utilization [core_utilization]

# CONGESTION
# A global route of the placed cells for the overflow only. The database is not written again.
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow [lindex [regexp -inline -line {^Total(?:\s+\S+){3}\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log] 1]
if {$overflow eq ""} {
  error "global route gave no overflow figure"
}

# PICTURE
write_layout_image $reports/placed.png 800

# SUMMARY
set summary [open $reports/place_summary.txt w]
puts $summary [format "func_wns_ps %.1f" $func_wns]
puts $summary [format "func_tns_ps %.1f" $func_tns]
puts $summary [format "func_hold_ps %.1f" $func_hold]
puts $summary [format "flow_wns_ps %.1f" $flow_wns]
puts $summary [format "flow_tns_ps %.1f" $flow_tns]
puts $summary "slew_violations $slew_violations"
puts $summary "capacitance_violations $capacitance_violations"
puts $summary "cells [dict get $cells total]"
puts $summary "flops [dict get $cells flops]"
puts $summary "cells_lvt [dict get $cells L]"
puts $summary "cells_rvt [dict get $cells R]"
puts $summary "cells_slvt [dict get $cells SL]"
puts $summary [format "slvt_pct %.1f" $slvt_share]
puts $summary [format "cell_area_um2 %.0f" [dict get $cells area]]
puts $summary [format "utilization_pct %.1f" $utilization]
puts $summary "overflow $overflow"
close $summary
puts [exec cat $reports/place_summary.txt]
