source flow/scripts/asap7.tcl
source flow/scripts/checks.tcl
source flow/scripts/reports.tcl
source flow/cone_engine/corners.tcl
set build $::env(ENGINE_BUILD)
set macros {fakeram_256x64 fakeram7_64x28}

read_asap7_corners {SS FF} $macros
read_db $build/placed.odb
set_asap7_rc
set_asap7_dont_use
read_sdc_strict constraints/cone_engine.func.sdc
unset_case_analysis [get_ports scan_en]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# registers. Their clock pins are taken off the net here and hung on the register tree below.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# CLOCK TREE
# Without buffers every 30 um along the trunks, the sparse tree of the 96 clock gates drove
# leaf buffers over 90 to 120 um of wire, 74 ps of slew at TT. The non-default rules are left
# off, since repair after the tree and at global route has stopped on them on this machine
# (ODB-0445, GRT-0183).
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -distance_between_buffers 30 -macro_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr none

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCKS
# Each SRAM gets a BUFx12f of its own beside its clock pin, fed from the register tree net
# whose arrival, with 30 ps for the buffer and the wire, puts the SRAM 50 ps ahead of the
# registers that drive its inputs. That covers the SRAM input hold of 50 ps by skew, and the
# read data gains the same margin. The buffer sits at the pin, because the 25 fF of the pin at
# the end of a long wire gave 126 ps of slew. The root net is left out, since long wires on it
# would delay every register, so the SRAMs lead by about 35 ps and hold repair covers the rest.
puts [format "clock tree: setup slack %.1f ps before repair" [worst_slack -max]]
set tree_nets {}
foreach net [$block getNets] {
  if {![string match clknet_*clk_regs [$net getName]] || [$net getName] eq "clknet_0_clk_regs"} { continue }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [[$iterm getInst] getName]/Y]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$driver vertices] 0] rise] clk ss]
      lassign [$iterm getAvgXY] found x y
      lappend tree_nets [list $net $arrival $x $y]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set lead 50e-12
set delay 30e-12
set targets {}
foreach sram $srams {
  set name [$sram getName]
  set sum 0.0
  set count 0
  foreach start [get_fanin -to [get_pins $name/*_in*] -startpoints_only -flat] {
    if {[get_property $start direction] ne "input" || ![sta::is_clock $start]} { continue }
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex [lindex [$start vertices] 0] rise] clk ss]}]
    incr count
  }
  set target [expr {$sum / $count - $lead}]
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y

  # arrival error in ps plus a fifth of a ps for each micron of wire to the buffer
  set best {}
  foreach candidate $tree_nets {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival + $delay - $target) * 1e12 + 0.2 * $distance}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  set index [llength $targets]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block sram_clock_net_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $leaf
  [$sram findITerm clk] connect $leaf
  lappend targets [list $name [lindex $best 1] $target]
}

estimate_parasitics -placement
worst_slack -max
foreach entry $targets {
  lassign $entry name net target
  set clock_pin [get_pins $name/clk]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise] clk ss]
  puts [format "sram clock: %s from %s at %.1f ps, %.1f ps wanted" $name [$net getName] \
    [expr {$arrival * 1e12}] [expr {$target * 1e12}]]
}
# LONG CLOCK NETS
# Two nets of the tree, the first level of the clock gates' tree and the net that feeds the
# SRAM buffers, span over 100 um and gave up to 68 ps of slew at TT. Each clock net whose slew
# at SS passes 60 ps at any sink is split in two along its longer side, and the half away from
# its driver gets a copy of the driver beside it, fed from the same net. The sinks keep their
# depth in the tree, so the split moves their arrival by only a few ps.
proc split_clock_net {block net index} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set low [lrange $loads 0 [expr {$half - 1}]]
  set high [lrange $loads $half end]
  lassign [$driver getLocation] driver_x driver_y
  set driver_position [lindex [list $driver_x $driver_y] $axis]
  set far $high
  if {abs([lindex $low 0 $axis] - $driver_position) > abs([lindex $high end $axis] - $driver_position)} {
    set far $low
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap load $far { lindex $load 0 }]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / double([llength $far]))}]
  set copy [odb::dbInst_create $block [$driver getMaster] clock_split_buffer_$index]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set branch [odb::dbNet_create $block clock_split_net_$index]
  $branch setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $branch
  foreach load $far {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $branch
  }
  puts "long clock net: [$net getName], [llength $far] of [llength $loads] sinks moved to a copy of [$driver getName]"
}

set split 0
set long_nets {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} { continue }
  if {[get_property $pin slew_max] > 60.0} {
    dict set long_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
foreach name [dict keys $long_nets] {
  set net [$block findNet $name]
  set driver [lindex [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction==output"]] 0]
  if {[string match BUF* [get_property $driver ref_name]] && [llength [$net getITerms]] > 2} {
    split_clock_net $block $net $split
    incr split
  }
}
global_connect

# TIMING REPAIR
# Sourcing the SDC again with the tree built lets the port budgets count from the mean arrival.
read_sdc constraints/cone_engine.func.sdc
unset_case_analysis [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 8 -max_buffer_percent 20
detailed_placement
optimize_mirroring
global_connect

# CHECKS
check_constrained
check_cells
check_supplies {VDD VSS} $build/reports
write_db $build/cts.odb
