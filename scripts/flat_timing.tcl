set mode $::env(MODE)
set corner $::env(CORNER)
set report [open $::env(REPORT) w]
puts $report "flat_timing $mode $corner"

# LIBRARIES AND NETLISTS
source scripts/sta_libs.tcl
read_signoff_libs $corner [file rootname $::env(REPORT)]
# The model run reads the engine's Liberty view in place of its netlist and parasitics, as the
# top's own flow does, so that its figures at the engine edges can be set against the flat ones.
set model [expr {$::env(KIND) eq "model"}]
if {$model} {
  read_liberty $::env(ENGINE_LIBERTY)
} else {
  read_verilog $::env(ENGINE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design btag_top

set engines {}
foreach cell [get_cells -filter ref_name==cone_engine *] {
  lappend engines [get_full_name $cell]
}
set engines [lsort $engines]
puts $report "engines [llength $engines]"

# PARASITICS
# Every engine copy takes the engine's own SPEF under its instance path. Nets that cross an
# engine edge are split at the engine pin between the top SPEF and the engine SPEF.
read_spef $::env(TOP_SPEF)
if {!$model} {
  foreach engine $engines {
    read_spef -path $engine $::env(ENGINE_SPEF)
  }
}

# Count the unannotated drivers per engine copy and in the rest of the top. Outputs that drive
# nothing (the clock tree's dummy loads among them) have no parasitics to annotate and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create top 0]
foreach engine $engines {
  dict set unannotated $engine 0
}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set nets [get_nets -quiet -of_objects $driver]
  } else {
    set nets [get_nets -quiet $name]
  }
  set loads 0
  foreach net $nets {
    if {$net ne "NULL"} {
      incr loads [llength [get_pins -quiet -filter direction==input -of_objects $net]]
    }
  }
  if {($driver ne "" || [llength $nets]) && !$loads} {
    continue
  }
  set owner top
  foreach engine $engines {
    if {[string match $engine/* $name]} {
      set owner $engine
    }
  }
  dict incr unannotated $owner
}
dict for {owner count} $unannotated {
  puts $report "unannotated $owner $count"
}

# CONSTRAINTS
# The flag makes the SDC's port budget procedures propagate the clocks through the built tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# SLACK
puts $report [format "setup_wns %.1f" [worst_slack -max]]
puts $report [format "setup_tns %.1f" [total_negative_slack -max]]
puts $report [format "hold_wns %.1f" [worst_slack -min]]
puts $report [format "hold_tns %.1f" [total_negative_slack -min]]

# Worst slack of the paths through a set of pins, or none.
proc worst_through {pins delay} {
  set worst none
  foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.1f $worst]
}

# ENGINE EDGES IN THE MODEL
# An engine input pin ends a path of the model, so those paths are found by -to.
if {$model} {
  foreach engine $engines {
    foreach interface {bc seed score cfg rst scan} {
      set inputs [get_pins -quiet -filter "direction==input" $engine/${interface}_*]
      set outputs [get_pins -quiet -filter "direction==output" $engine/${interface}_*]
      set figures {}
      foreach delay {max min} {
        set worst none
        if {[llength $inputs]} {
          foreach path [find_timing_paths -path_delay $delay -to $inputs -group_path_count 1 -endpoint_path_count 1] {
            set worst [format %.1f [get_property $path slack]]
          }
        }
        if {[llength $outputs]} {
          set through [worst_through $outputs $delay]
          if {$worst eq "none" || ($through ne "none" && $through < $worst)} {
            set worst $through
          }
        }
        lappend figures $worst
      }
      puts $report "model_interface $engine $interface [join $figures]"
    }
  }
  puts $report end
  close $report
  exit
}

# WORST PATHS
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(PATHS)
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(PATHS)

# HOLD BUFFERS
# The hold repair names its buffers hold*, in the top and inside each engine copy. The share is
# of the standard cells, so the SRAMs are left out.
set area 0.0
set hold_area 0.0
set hold_count 0
foreach cell [get_cells -hierarchical *] {
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if {$library_cell eq "" || [get_property $cell is_hierarchical] || [string match *fakeram* [get_name $library_cell]]} {
    continue
  }
  set cell_area [get_property $library_cell area]
  set area [expr {$area + $cell_area}]
  if {[string match hold* [get_property $cell name]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
puts $report [format "hold_buffers %d %.1f %.1f %.2f" $hold_count $hold_area $area [expr {100.0 * $hold_area / $area}]]

# CLOCK ARRIVAL AT THE REGISTERS
# Late arrival of the rising edge from the clk port, with the SDC's derates. Clock gates are
# latches and are left out; the SRAMs' clock pins count, since their views are edge-triggered.
set latest {}
set earliest {}
set count 0
set unclocked 0
foreach pin [get_pins [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
    continue
  }
  incr count
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
if {!$count} {
  error "clk reaches no register"
}
puts $report "registers $count"
puts $report "unclocked $unclocked"
puts $report [format "insertion_max %.1f %s" {*}$latest]
puts $report [format "insertion_min %.1f %s" {*}$earliest]
puts $report [format "skew %.1f" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]

# ENGINE TAPS
# A hierarchical pin has no arrival of its own, so the tap is read at the first cell inside the
# engine on the clock net, the engine's clock root buffer.
set taps {}
foreach engine $engines {
  set tap ""
  foreach pin [get_pins -of_objects [get_nets $engine/clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$tap eq "" || $arrival > [lindex $tap 0]} {
        set tap [list $arrival [get_full_name $pin]]
      }
    }
  }
  if {$tap eq ""} {
    error "no cell on the clock net inside $engine"
  }
  puts $report [format "tap %s %.1f %s" $engine {*}$tap]
  lappend taps [lindex $tap 0]
}
set taps [lsort -real $taps]
puts $report [format "tap_spread %.1f" [expr {[lindex $taps end] - [lindex $taps 0]}]]

# SLEW AND CAPACITANCE ACROSS THE LEVELS
# Each level's sign-off checks the pins of its own cells, and the top reads an engine by its view,
# so the slew that a top wire brings to a cell inside an engine is read only here. The limits are
# the cells' own (Liberty max_transition and max_capacitance). Each line gives the number of
# violating pins and the worst one with its slack.
# The report goes through a file, since with_output_to_variable catches none of it, and its count
# must agree with the timer's own count.
foreach check {slew capacitance} {
  set file [file rootname $::env(REPORT)]_$check.rpt
  report_check_types -max_$check -violators -digits 1 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count 0
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit value slack]} {
      incr count
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $pin]
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed line of report_check_types -max_$check: $line"
    }
  }
  if {$count != [sta::max_${check}_violation_count]} {
    error "$file lists $count violations, and the timer counts [sta::max_${check}_violation_count]"
  }
  if {$count} {
    puts $report [format "%s_violations %d %.1f %s" $check $count [lindex $worst 0] [lindex $worst 1]]
  } else {
    puts $report "${check}_violations 0"
  }
}

# ENGINE EDGES
foreach engine $engines {
  foreach direction {input output} {
    set pins [get_pins -filter "direction==$direction && name!=clk" $engine/*]
    set hold [worst_through $pins min]
    if {$hold eq "none"} {
      error "no timed hold path through the $direction pins of $engine"
    }
    puts $report "edge_hold $engine $direction $hold"
    puts $report "edge_setup $engine $direction [worst_through $pins max]"
  }
  foreach interface {bc seed score cfg rst scan} {
    set pins [get_pins -filter "name!=clk" $engine/${interface}_*]
    puts $report "interface $engine $interface [worst_through $pins max] [worst_through $pins min]"
  }
}


# ENGINE SRAM DERATE
# The engine's SDC gives its SRAM cells a derate of their own, and flat timing must time them no
# more leniently. Each SRAM's clock-to-output delays are read with the session's derates and again
# with the instance's derate set to 1.0, last, because that second reading changes the timing.
set channel [open $::env(ENGINE_SDC)]
set engine_sdc [read $channel]
close $channel
if {![regexp {\nset sram_cells \[get_lib_cells \{([^\}]+)\}\]} $engine_sdc -> sram_patterns]
    || ![regexp {\nset_timing_derate -cell_delay -early ([0-9.]+) \$sram_cells\n} $engine_sdc -> required_early]
    || ![regexp {\nset_timing_derate -cell_delay -late ([0-9.]+) \$sram_cells\n} $engine_sdc -> required_late]} {
  error "$::env(ENGINE_SDC) gives its SRAM cells no derate in the form read here"
}

proc sram_delays {srams} {
  set delays {}
  foreach sram $srams {
    set name [get_full_name $sram]
    set clock [get_pins $name/clk]
    set clock_early [get_property $clock arrival_min_rise]
    set clock_late [get_property $clock arrival_max_rise]
    foreach output [get_pins -filter direction==output -of_objects $sram] {
      foreach edge {rise fall} {
        set early [get_property $output arrival_min_$edge]
        set late [get_property $output arrival_max_$edge]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
          continue
        }
        dict set delays [list $name [get_full_name $output] $edge] [list [expr {$early - $clock_early}] [expr {$late - $clock_late}]]
      }
    }
  }
  return $delays
}

set srams {}
foreach engine $engines {
  foreach pattern $sram_patterns {
    set found [get_cells -quiet -filter "ref_name==[lindex [split $pattern /] end]" $engine/*]
    if {![llength $found]} {
      error "no $pattern in $engine"
    }
    lappend srams {*}$found
  }
}
set derated [sram_delays $srams]
set_timing_derate -cell_delay -early 1.0 $srams
set_timing_derate -cell_delay -late 1.0 $srams
set plain [sram_delays $srams]
set early_worst {0.0 none}
set late_worst {100.0 none}
set measured {}
dict for {key figures} $derated {
  lassign $figures early late
  lassign [dict get $plain $key] plain_early plain_late
  if {$plain_early <= 0.0 || $plain_late <= 0.0} {
    error "no clock-to-output delay at [lindex $key 1] ([lindex $key 2])"
  }
  dict set measured [lindex $key 0] 1
  set early_ratio [expr {$early / $plain_early}]
  set late_ratio [expr {$late / $plain_late}]
  if {$early_ratio > [lindex $early_worst 0]} {
    set early_worst [list $early_ratio [lindex $key 0]]
  }
  if {$late_ratio < [lindex $late_worst 0]} {
    set late_worst [list $late_ratio [lindex $key 0]]
  }
}
if {[dict size $measured] != [llength $srams]} {
  error "[expr {[llength $srams] - [dict size $measured]}] engine SRAMs have no timed output"
}
puts $report [format "sram_derate %d %.3f %.3f %.3f %.3f %s %s" [llength $srams] $required_early $required_late \
  [lindex $early_worst 0] [lindex $late_worst 0] [lindex $early_worst 1] [lindex $late_worst 1]]

puts $report end
close $report
