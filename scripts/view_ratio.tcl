# Early against late paths through the engine to each of its outputs, at one corner, in sta.
#
# The engine's Liberty view gives each output one clock-to-output arc: write_timing_model takes
# the late (max) arrival at the output with the SDC's derates and the clock port's driver set
# aside. The level above times hold on that arc scaled by its early derate, where flat timing
# follows the early path inside the engine. This session reads the engine alone from its netlist
# and SPEF with its func SDC, and writes one line an output and edge (rise, fall) to REPORT:
#   ratio PIN EDGE VIEW EARLY LATE
# VIEW is the late arrival without derates or driving cell, the figure that the view's arc holds
# at the session's load; EARLY and LATE are the early and late arrivals with the SDC's derates and
# its driver on the clock, as the engine sees them inside the top. EARLY / VIEW is the early
# derate that makes the view's arc match flat timing's early path at that output.
set corner $::env(CORNER)
set report [open $::env(REPORT) w]
puts $report "view_ratio $corner"

source scripts/sta_libs.tcl
read_signoff_libs $corner [file rootname $::env(REPORT)]
read_verilog $::env(ENGINE_NETLIST)
link_design cone_engine
read_spef $::env(ENGINE_SPEF)

set ::clock_tree_built 1
read_sdc constraints/cone_engine.func.sdc

# The arrival of a rising or falling output at a pin from the clock on its early (min) or late
# (max) path, or "".
proc arrival {pin min_max edge} {
  set value [get_property $pin arrival_${min_max}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set outputs {}
foreach port [all_outputs] {
  lappend outputs [list [get_full_name $port] [sta::get_port_pin $port]]
}
set outputs [lsort -index 0 $outputs]
set measured {}
foreach entry $outputs {
  lassign $entry port pin
  foreach edge {rise fall} {
    dict set measured $port $edge [list [arrival $pin min $edge] [arrival $pin max $edge]]
  }
}

# As the view writer: no driver on the clock port, no derates.
unset_timing_derate
set_input_transition 0 [get_ports clk]
set timed 0
foreach entry $outputs {
  lassign $entry port pin
  foreach edge {rise fall} {
    set view [arrival $pin max $edge]
    lassign [dict get $measured $port $edge] early late
    if {$view eq "" || $early eq "" || $late eq ""} {
      puts $report "ratio $port $edge none none none"
      continue
    }
    incr timed
    puts $report [format "ratio %s %s %.1f %.1f %.1f" $port $edge $view $early $late]
  }
}
if {!$timed} {
  error "no output has a clocked arrival"
}
puts $report end
close $report
