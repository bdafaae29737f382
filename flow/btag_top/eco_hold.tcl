# HOLD ON THE FINAL WIRES, BY THRESHOLD VOLTAGE
# The ECO's hold repair times the wires extracted before it, and the ECO then routes every net
# again, which moves the hold of nets that it did not touch: in run r14 (sixth call) a scan hop
# into u_bcast_pipe/beat_data[63]/SI kept its 58 um but went from 13.1 to 8.0 fF, and its hold
# fell from 21.4 to 4.2 ps at TT and to -1.3 ps at SS. Keeping the wires of unchanged nets is no
# way round it on this machine: the router left 288 violations that it no longer worked on and
# stopped on a broken net (DRT-0206), and before that on a pin without access point (DRT-1231).
#
# This step therefore reads the routed ECO database with the wires extracted after its routing,
# and lifts every hold endpoint under TARGET ps at any corner by giving a cell of its data path
# the next slower threshold voltage (SLVT to LVT, LVT to RVT). The three flavours of a cell share
# footprint and pins, so no cell moves and no wire changes, and the extracted wires stay those of
# the database. A swap stands only if the worst setup through the cell's output stays at least
# SETUP_GUARD ps at every corner; the cells nearest the endpoint are tried first, the launching
# register last. The figures after the swaps are the last repair's, which eco_check.tcl holds the
# same wires to, one corner a session.
source flow/btag_top/setup.tcl
source flow/btag_top/corners.tcl
set reports $build/reports
set target 3.0
set setup_guard 10.0
set max_rounds 20

read_top_corners {ss tt ff}
read_db $build/eco.odb
set_asap7_rc
set_mesh_rc
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/eco_final.spef
}
set ::clock_tree_built 1
read_sdc_strict constraints/btag_top.func.sdc
unset_case_analysis [get_ports scan_en]
foreach corner {ss tt ff} {
  read_spef -corner $corner $build/eco_final.spef
}

proc corner_figures {label} {
  set figures {}
  foreach corner {ss tt ff} {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts [format "eco hold %s: setup %.1f ps, hold %.1f ps %s" $corner $setup $hold $label]
    lappend figures [format "%s %.2f %.2f" $corner $setup $hold]
  }
  return $figures
}

# The next slower flavour of a library cell, or nothing.
proc slower_cell {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      set cells [get_lib_cells -quiet */[string range $name 0 end-[string length $from]]$to]
      if {[llength $cells] == 0} { return {} }
      return [get_name [lindex $cells 0]]
    }
  }
  return {}
}

# Worst setup slack through the output pins of a cell, over every corner.
proc setup_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    foreach corner {ss tt ff} {
      foreach path [find_timing_paths -corner $corner -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
  }
  return $worst
}

# The cells driving the data path of a hold path, by name, from the endpoint back to the launching
# register.
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
    }
  }
  return [lreverse $cells]
}

# The worst hold path to an endpoint pin or port, found again after each swap, since a swap
# leaves the paths found before it stale.
proc hold_path {endpoint} {
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} { set object [get_ports $endpoint] }
  return [lindex [find_timing_paths -path_delay min -to $object -group_path_count 1 -endpoint_path_count 1] 0]
}

set before [corner_figures before]

# LATE CLOCK LEAVES
# Flat timing holds the clk registers of both levels within 100 ps of each other at SS. The
# earliest are SRAM clock pins, the top's event store first (387.4 ps in run r16, call 6, the
# engines' from 389.4 ps), and the latest were top flops on four leaves of the seed_centre tree
# and the spine's north tree, up to 491.1 ps: flat skew 103.7 ps. The top session reads the same
# arrivals at the top's registers as flat timing. Each leaf driver with a register later than the
# earliest top register by more than SKEW_LIMIT ps at SS gets the next faster flavour (RVT to LVT,
# LVT to SLVT), which changes no wire. A swap stands only if setup into the leaf's registers (D
# and SI) stays at least SETUP_GUARD ps and hold through their outputs at least TARGET ps at
# every corner. On call 6's database four swaps brought the latest register to 484.0 ps.
# The engines' earliest registers are not in this session: in run r18 (call 2) flat timing read
# them from 395.4 ps (SRAM clock pins of u_engine_sw), 1.4 ps after the top's earliest, so the
# limit leaves 10 ps to the 100 ps of flat timing.
set skew_limit 90.0

proc faster_cell {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set cells [get_lib_cells -quiet */[string range $name 0 end-[string length $from]]$to]
      if {[llength $cells] == 0} { return {} }
      return [get_name [lindex $cells 0]]
    }
  }
  return {}
}

# Late arrival of the rising clk edge at the top's own registers (the engines' clock pins left
# out), sorted, as flat timing reads it; the latest corner loaded is SS.
proc register_arrivals {} {
  set all {}
  foreach pin [get_pins [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "cone_engine"} { continue }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} { continue }
    lappend all [list $arrival [get_full_name $pin]]
  }
  if {[llength $all] == 0} { error "no clk register in the top" }
  return [lsort -real -index 0 $all]
}

# Worst setup into the data and scan-in pins, and worst hold through the outputs, of a leaf's
# registers, over every corner.
proc leaf_slack {registers} {
  set data [get_pins -quiet -of_objects $registers -filter "direction==input && (name==D || name==SI)"]
  set outputs [get_pins -quiet -of_objects $registers -filter "direction==output"]
  set setup 1e9
  set hold 1e9
  foreach corner {ss tt ff} {
    if {[llength $data]} {
      foreach path [find_timing_paths -corner $corner -path_delay max -to $data -group_path_count 1 -endpoint_path_count 1] {
        set setup [expr {min($setup, [get_property $path slack])}]
      }
    }
    if {[llength $outputs]} {
      foreach path [find_timing_paths -corner $corner -path_delay min -through $outputs -group_path_count 1 -endpoint_path_count 1] {
        set hold [expr {min($hold, [get_property $path slack])}]
      }
    }
  }
  return [list $setup $hold]
}

# A leaf whose driver is already the fastest flavour, or whose registers stay late, goes on to its
# parent buffers up the tree, to the clock gate or the H-tree: in run r18 (call 2) both leaves of
# clkbuf_3_5_0_u_bcast_pipe/seed_centre_clk were at SLVT after the first round and still the
# latest of the design, 29 ps over the limit. A parent's swap is timed over every register below
# it. No swap stands that brings any top register earlier than the earliest of the round, since
# the earliest sets the skew too (in that call sram_clock_buffer_0 was sped like a leaf).

# The registers, clock gates and SRAMs that a clock buffer reaches through buffers.
proc registers_below {inst} {
  set found {}
  set cells [list $inst]
  while {[llength $cells]} {
    set cells [lassign $cells cell]
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]] \
      -filter "direction==input"] {
      set load [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $load ref_name]]} {
        lappend cells $load
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

# The buffer that drives a buffer's input, or nothing at a clock gate, a port or the H-tree.
proc parent_buffer {inst} {
  set input [get_pins -of_objects $inst -filter "direction==input"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"]
  if {$driver eq "" || [$driver is_top_level_port]} { return {} }
  set parent [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $parent ref_name]] || [string match htree_* [get_full_name $parent]]} {
    return {}
  }
  return $parent
}

proc latest_of {net} {
  set latest 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} { set latest [expr {max($latest, $arrival)}] }
  }
  return $latest
}

set sped 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set all [register_arrivals]
  set earliest [lindex $all 0]
  set limit [expr {[lindex $earliest 0] + $skew_limit}]
  set leaves {}
  foreach entry $all {
    if {[lindex $entry 0] <= $limit} { continue }
    set net [get_nets -of_objects [get_pins [lindex $entry 1]]]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    dict set leaves [get_full_name $driver] $net
  }
  puts [format "eco skew: round %d, earliest %.1f ps (%s), latest %.1f ps (%s), %d leaves over %.1f ps" $round \
    {*}$earliest {*}[lindex $all end] [dict size $leaves] $limit]
  set progress 0
  dict for {name net} $leaves {
    # An earlier swap in this round may have brought the leaf under the limit already.
    if {[latest_of $net] <= $limit} { continue }
    set candidate [get_cells $name]
    while {$candidate ne ""} {
      set candidate_name [get_full_name $candidate]
      set cell [get_property $candidate ref_name]
      set faster [faster_cell $cell]
      if {$faster ne "" && [string match BUF* $cell]} {
        replace_cell $candidate $faster
        lassign [leaf_slack [registers_below $candidate]] setup hold
        set now_earliest [lindex [register_arrivals] 0 0]
        if {$setup >= $setup_guard && $hold >= $target && $now_earliest >= [lindex $earliest 0] - 0.05} {
          puts [format "eco skew: %s %s to %s for %s (setup %.1f ps, hold %.1f ps)" $candidate_name $cell $faster \
            $name $setup $hold]
          incr sped
          set progress 1
          break
        }
        replace_cell $candidate $cell
        puts [format "eco skew: %s kept as %s (setup %.1f ps, hold %.1f ps, earliest %.1f ps with %s)" $candidate_name \
          $cell $setup $hold $now_earliest $faster]
      }
      set candidate [parent_buffer $candidate]
    }
  }
  if {!$progress} { break }
}
set all [register_arrivals]
puts [format "eco skew: %d clock buffers given a faster flavour; top registers from %.1f ps (%s) to %.1f ps (%s) at SS" \
  $sped {*}[lindex $all 0] {*}[lindex $all end]]

# INPUT PORTS AGAINST FLAT TIMING
# The input budgets of the clk ports count from the register nearest the mean clock arrival. The
# top alone picks it among its own registers; flat timing picks it among the engines' too, which
# arrive earlier. In the trial of run r19 on commit 842dfe7's top, seed_last into
# u_seed_queue/in_last_q read +17.0 ps of hold at SS alone and -0.5 ps flat: its input launched
# from 387.3 ps (early arrival of the reference register) alone and from 369.7 ps flat. The ECO's
# repair gives the cluster-bus inputs 15 ps more for the same reason (eco.tcl), yet after the
# routing of every net clu_in_data[374] into u_station0/out_data[374] read -0.4 ps flat at FF.
# Here each hold path from a clk input port (scan left out) under TARGET + PORT_HOLD_EXTRA ps at
# any corner is lifted by the same swaps as below, on its own cells only. A first trial that put the
# margin on the registers' clock pins instead swapped 224 cells, most of them on scan hops into
# those registers, which flat timing reads as the top does.
set port_hold_extra 20.0
set port_target [expr {$target + $port_hold_extra}]
set port_paths {}
foreach path [find_timing_paths -from [all_inputs] -path_delay min -slack_max $port_target -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set clock [get_property $path startpoint_clock]
  if {![$start is_top_level_port] || $clock eq "" || [get_name $clock] ne "clk"} { continue }
  if {[string match scan_* [get_full_name $start]]} { continue }
  lappend port_paths [list [get_full_name $start] [get_full_name [get_property $path endpoint]]]
}
set port_swapped 0
foreach entry $port_paths {
  lassign $entry port endpoint
  while {1} {
    set path [lindex [find_timing_paths -from [get_ports $port] -to [get_pins $endpoint] -path_delay min \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $port_target} { break }
    set lifted 0
    foreach name [path_cells $path] {
      set inst [get_cells $name]
      set cell [get_property $inst ref_name]
      set slower [slower_cell $cell]
      if {$slower eq "" || [setup_through $inst] < $setup_guard} { continue }
      replace_cell $inst $slower
      if {[setup_through $inst] < $setup_guard} {
        replace_cell $inst $cell
        continue
      }
      puts [format "eco hold: %s %s to %s for %s from %s" $name $cell $slower $endpoint $port]
      incr port_swapped
      set lifted 1
      break
    }
    if {!$lifted} {
      puts [format "eco hold: %s from %s stays at %.1f ps, under %.1f ps" $endpoint $port [get_property $path slack] $port_target]
      break
    }
  }
}
puts "eco hold: [llength $port_paths] input port paths under $port_target ps, $port_swapped cells given a slower flavour"

set swapped 0
set stuck {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
  }]
  if {[llength $endpoints] == 0} { break }
  puts "eco hold: round $round, [llength $endpoints] endpoints under $target ps"
  set progress 0
  foreach endpoint $endpoints {
    if {$endpoint in $stuck} { continue }
    set path [hold_path $endpoint]
    if {$path eq "" || [get_property $path slack] >= $target} { continue }
    set lifted 0
    foreach name [path_cells $path] {
      set inst [get_cells $name]
      set cell [get_property $inst ref_name]
      set slower [slower_cell $cell]
      if {$slower eq ""} { continue }
      if {[setup_through $inst] < $setup_guard} { continue }
      replace_cell $inst $slower
      if {[setup_through $inst] < $setup_guard} {
        replace_cell $inst $cell
        continue
      }
      puts [format "eco hold: %s %s to %s for %s" $name $cell $slower $endpoint]
      incr swapped
      set lifted 1
      break
    }
    if {$lifted} {
      set progress 1
    } else {
      lappend stuck $endpoint
      puts "eco hold: no cell on the path to $endpoint can take a slower flavour"
    }
  }
  if {!$progress} { break }
}
puts "eco hold: $swapped cells given a slower flavour"

set after [corner_figures after]
foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
  puts [format "eco hold: %s stays at %.1f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# The routing stage's figures are kept beside these, which eco_check.tcl reads.
file rename -force $reports/eco_repair.txt $reports/eco_repair_routing.txt
set figures [open $reports/eco_repair.txt w]
puts $figures [join $after "\n"]
close $figures
set summary [open $reports/eco_hold.txt w]
puts $summary "swapped $swapped"
puts $summary "sped $sped"
puts $summary "before [join $before { | }]"
puts $summary "after [join $after { | }]"
close $summary
write_db $build/eco_hold.odb
