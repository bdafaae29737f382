source flow/btag_top/setup.tcl
source flow/scripts/reports.tcl

# DESIGN
read_top_libs
read_db $build/placed.odb
set_asap7_rc
read_sdc_strict constraints/btag_top.func.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
file mkdir $build/reports
set report [open $build/reports/placed.txt w]

# SETUP AT SS
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $report [format "setup wns (SS, ideal clocks)    %9.1f ps" $wns]
puts $report [format "setup tns (SS, ideal clocks)    %9.1f ps" $tns]
report_checks -path_delay max -group_path_count 20 -format end > $build/reports/placed_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/reports/placed_paths.txt

# SPINE CELLS AND VT SHARE
set cells [count_cells]
set total [dict get $cells total]
puts $report [format "spine cells                     %9d" $total]
puts $report [format "spine flops                     %9d" [dict get $cells flops]]
puts $report [format "spine cell area                 %9.1f um2" [dict get $cells area]]
puts $report [format "slvt share                      %9.1f %%" [expr {100.0 * [dict get $cells SL] / $total}]]

# ENGINE SPACING
proc edges {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
lassign [edges u_engine_sw] - - sw_east sw_north
lassign [edges u_engine_nw] - nw_south - -
lassign [edges u_engine_se] se_west - - se_north
lassign [edges u_engine_ne] - ne_south - -
puts $report [format "channel west (sw to nw)         %9.3f um" [expr {$nw_south - $sw_north}]]
puts $report [format "channel east (se to ne)         %9.3f um" [expr {$ne_south - $se_north}]]
puts $report [format "spine (sw to se)                %9.3f um" [expr {$se_west - $sw_east}]]
close $report

# PICTURE
write_layout_image $build/reports/placed.png 800
puts [exec cat $build/reports/placed.txt]
