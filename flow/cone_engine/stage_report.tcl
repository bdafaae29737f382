source flow/scripts/asap7.tcl
source flow/scripts/reports.tcl
set build $::env(ENGINE_BUILD)
set stage $::env(ENGINE_STAGE)
set corner $::env(ENGINE_CORNER)
set reports $build/reports
set name ${stage}_[string tolower $corner]

# One corner a session, so that no figure mixes the slow and the fast libraries.
read_asap7_libs $corner {fakeram_256x64 fakeram7_64x28}
read_db $build/$stage.odb
set_asap7_rc

# PARASITICS
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  # The timer sees the extracted network only once it is read back from SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

# The SDC comes after the parasitics, because its port budgets take the register nearest the
# mean arrival as their reference when they are read.
set ::clock_tree_built 1
read_sdc constraints/cone_engine.func.sdc
if {$stage eq "cts"} {
  estimate_parasitics -placement
}

# SLACK
# func holds scan enable low, and the flow's own view leaves it free, which adds the shift paths.
set func_setup [worst_slack -max]
set func_setup_total [total_negative_slack -max]
set func_hold [worst_slack -min]
set func_hold_total [total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $reports/${name}_hold.rpt
unset_case_analysis [get_ports scan_en]
set flow_setup [worst_slack -max]
set flow_hold [worst_slack -min]
set flow_hold_total [total_negative_slack -min]
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]

# CLOCK ARRIVAL
# Register latencies midway between early and late, as the port budgets count them.
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict set arrivals [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]

# registers on port paths
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  set clock_pin [get_full_name [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]]
  if {[dict exists $arrivals $clock_pin]} { dict set port_registers $clock_pin 1 }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set clock_pin [get_full_name $pin]
  if {[dict exists $arrivals $clock_pin]} { dict set port_registers $clock_pin 1 }
}
set port_offset 0.0
foreach pin [dict keys $port_registers] {
  set port_offset [expr {max($port_offset, abs([dict get $arrivals $pin] - $mean))}]
}

# SRAM clocks against the registers that drive their inputs
set sram_lines {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set sram [$inst getName]
  set sram_arrival [dict get [::clock_arrival::at_vertex [lindex [[get_pins $sram/clk] vertices] 0] rise] clk]
  set sram_arrival [expr {[lindex [dict values $sram_arrival] 0] * 1e12}]
  set sum 0.0
  set count 0
  foreach start [get_fanin -to [get_pins $sram/*_in*] -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if {[dict exists $arrivals $start_name]} {
      set sum [expr {$sum + [dict get $arrivals $start_name]}]
      incr count
    }
  }
  lappend sram_lines [format "sram_lead_ps %s %.1f" $sram [expr {$sum / $count - $sram_arrival}]]
}

# CLOCK SLEW
# Every input pin of the clock network: tree buffers, clock gates, registers and SRAMs.
set clock_slew 0.0
set clock_slew_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} { continue }
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew} {
    set clock_slew $slew
    set clock_slew_pin [get_full_name $pin]
  }
}

# CELLS
# Hold buffers are the cells that hold repair names hold*.
set cells [count_cells]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# SUMMARY
set summary [open $reports/$name.txt w]
puts $summary [format "func_setup_wns_ps %.1f" $func_setup]
puts $summary [format "func_setup_tns_ps %.1f" $func_setup_total]
puts $summary [format "func_hold_wns_ps %.1f" $func_hold]
puts $summary [format "func_hold_tns_ps %.1f" $func_hold_total]
puts $summary [format "flow_setup_wns_ps %.1f" $flow_setup]
puts $summary [format "flow_hold_wns_ps %.1f" $flow_hold]
puts $summary [format "flow_hold_tns_ps %.1f" $flow_hold_total]
puts $summary "slew_violations $slew_violations"
puts $summary "capacitance_violations $capacitance_violations"
puts $summary [format "clock_latency_mean_ps %.1f" $mean]
puts $summary [format "clock_latency_min_ps %.1f" $earliest]
puts $summary [format "clock_latency_max_ps %.1f" $latest]
puts $summary [format "clock_skew_ps %.1f" [expr {$latest - $earliest}]]
puts $summary "port_registers [dict size $port_registers]"
puts $summary [format "port_register_offset_ps %.1f" $port_offset]
puts $summary [format "clock_slew_ps %.1f %s" $clock_slew $clock_slew_pin]
puts $summary [join $sram_lines \n]
puts $summary "cells [dict get $cells total]"
puts $summary "cells_slvt [dict get $cells SL]"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $cells SL] / [dict get $cells total]}]]
puts $summary [format "cell_area_um2 %.0f" [dict get $cells area]]
puts $summary "hold_buffers $hold_count"
puts $summary [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / [dict get $cells area]}]]
puts $summary [format "utilization_pct %.1f" [core_utilization]]
close $summary
puts [exec cat $reports/$name.txt]
