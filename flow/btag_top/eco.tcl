source flow/btag_top/setup.tcl
source flow/btag_top/corners.tcl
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
read_asap7_corners {SS TT FF} fakeram7_64x256
foreach corner {ss tt ff} {
  read_liberty -corner $corner $engine_views/cone_engine_$corner.lib
}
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
set block [ord::get_db_block]

# CLOCK ARRIVALS AND SLEWS
# Arrivals are the register's latency midway between early and late, as sign-off takes them, in
# ps for each corner. The arrival search is brought up to date first.
proc arrivals {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} { error "no clk arrival at [get_full_name $pin]" }
  return [dict map {corner seconds} [dict get $found clk] { expr {$seconds * 1e12} }]
}

proc slew_at {pin corner} {
  set pin [sta::get_port_pin_error pin $pin]
  set scenes [sta::find_scenes $corner]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

# TAP BALANCE
# The global router takes some H-tree legs off M6 and M7 onto M4 and M5, which the tree builder
# cannot foresee: in run r10 the west taps came 30 ps after the east ones, which had been within
# 1 ps at placement. The leg buffer of every early tap is therefore sized, on the extracted
# wires, to the cell that brings its tap closest to the latest one. A leg also clocks its
# engine's port unit, so the hop across the engine edge keeps its balance.
proc tap_arrival {quadrant} {
  return [dict get [arrivals [get_pins htree_tap_$quadrant/Y]] ss]
}

set quadrants {nw ne sw se}
set leg_cells {}
foreach size {12f 10 8 6f 5 4f 4 3 2} {
  foreach vt {L R} { lappend leg_cells BUFx${size}_ASAP7_75t_$vt }
}

# The legs of a side share an arm, so a second pass takes up what sizing one leg did to the other.
foreach pass {1 2} {
  set taps [lmap quadrant $quadrants { tap_arrival $quadrant }]
  set latest [tcl::mathfunc::max {*}$taps]
  puts "eco: taps at [lmap quadrant $quadrants arrival $taps { format {%s %.1f} $quadrant $arrival }] ps"
  foreach quadrant $quadrants {
    if {$latest - [tap_arrival $quadrant] < 2.0} { continue }
    set leg htree_leg_$quadrant
    unset_dont_touch [get_cells $leg]
    set best [get_property [get_cells $leg] ref_name]
    set best_gap [expr {abs($latest - [tap_arrival $quadrant])}]
    foreach cell $leg_cells {
      replace_cell $leg $cell
      set gap [expr {abs($latest - [tap_arrival $quadrant])}]
      if {$gap < $best_gap} { set best $cell; set best_gap $gap }
    }
    replace_cell $leg $best
    set_dont_touch [get_cells $leg]
    puts [format "eco: %s sized to %s, tap %.1f ps" $leg $best [tap_arrival $quadrant]]
  }
}
puts "eco: taps at [lmap quadrant $quadrants { format {%s %.1f} $quadrant [tap_arrival $quadrant] }] ps"

# EARLY PORT REGISTERS
# Sign-off holds the registers on port paths within 50 ps of the mean clock arrival at each
# corner. In run r12 u_track_ingress/in_last_q, on the short gated branch of the track ingress,
# came 62.1 ps early at SS. A port register more than 35 ps early at some corner gets a buffer
# ahead of its clock pin, of the size that brings it nearest the mean at all three corners.
# The scan ports are left out: scan enable reaches every register, and sign-off counts them in
# shift mode only, against 500 ps.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend data_outputs $port }
}
set port_registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
                     [get_fanin -to $data_outputs -startpoints_only -only_cells -flat]] {
  dict set port_registers [get_full_name $cell] 1
}
lassign [::clock_arrival::measure clk] - register_pins means
set means [dict map {corner seconds} $means { expr {$seconds * 1e12} }]
puts "eco: mean clk arrival [dict map {corner ps} $means { format %.1f $ps }] ps, [dict size $port_registers] port registers"

set delay_cells {}
foreach size {2 3 4} {
  foreach vt {L R SL} { lappend delay_cells BUFx${size}_ASAP7_75t_$vt }
}
proc worst_offset {pin} {
  global means
  set worst 0.0
  dict for {corner ps} [arrivals $pin] {
    set worst [expr {max($worst, abs($ps - [dict get $means $corner]))}]
  }
  return $worst
}

set delayed 0
dict for {pin corners} $register_pins {
  set name [get_full_name $pin]
  if {![dict exists $port_registers [file dirname $name]]} { continue }
  set early 0
  dict for {corner seconds} $corners {
    if {[dict get $means $corner] - $seconds * 1e12 > 35.0} { set early 1 }
  }
  if {!$early} { continue }
  set before [arrivals $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells 0]] eco_clock_delay_$delayed]
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block eco_clock_delay_${delayed}_net]
  $branch setSigType CLOCK
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  set best [lindex $delay_cells 0]
  set best_offset [worst_offset $pin]
  foreach cell [lrange $delay_cells 1 end] {
    replace_cell eco_clock_delay_$delayed $cell
    set offset [worst_offset $pin]
    if {$offset < $best_offset} { set best $cell; set best_offset $offset }
  }
  replace_cell eco_clock_delay_$delayed $best
  puts "eco: $name delayed by $best from [dict map {c ps} $before { format %.1f $ps }] to [dict map {c ps} [arrivals $pin] { format %.1f $ps }] ps"
  incr delayed
}
puts "eco: $delayed port registers delayed"

# REGISTER CLOCK SLEW
# Sign-off holds the slew at register clock pins to 60 ps at TT. In run r12 19 pins read up to
# 104.8 ps. The worst leaf, clknet_4_5__leaf_u_bcast_pipe/seed_centre_clk, runs 88 um from its
# buffer to 15 sinks within 4 um, and a BUFx24 in place of its BUFx12f still read 102 ps there,
# so the wire sets the slew. The driver of each leaf net with a pin over 55 ps at TT is moved to
# the centre of its sinks where it stands more than 20 um from it, and otherwise sized up to the
# first cell that brings the pins under 55 ps.
proc drive {cell} {
  regexp {x(\d+)} $cell -> size
  return $size
}
set leaf_pins {}
set slow_leaves {}
dict for {pin corners} $register_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict lappend leaf_pins [$net getName] $pin
  if {[slew_at $pin tt] > 55.0} { dict set slow_leaves [$net getName] $net }
}
set dbu [$block getDbUnitsPerMicron]
set leaf_cells {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
dict for {name net} $slow_leaves {
  set sinks [dict get $leaf_pins $name]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $sinks 0]] -filter "direction==output"]]
  set worst [tcl::mathfunc::max {*}[lmap sink $sinks { slew_at $sink tt }]]
  set master [get_property $driver ref_name]
  if {![string match BUF* $master] || [string match {htree_*} [get_full_name $driver]]} {
    puts [format "eco: leaf %s reads %.1f ps at TT, driven by %s (%s), left as it is" $name $worst [get_full_name $driver] $master]
    continue
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[sta::sta_to_db_pin $sink] getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set instance [sta::sta_to_db_inst $driver]
  lassign [$instance getLocation] driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$distance > 20.0} {
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    puts [format "eco: leaf %s reads %.1f ps at TT, driver %s moved %.1f um to its %d sinks" $name $worst \
      [get_full_name $driver] $distance [llength $sinks]]
    continue
  }
  foreach cell $leaf_cells {
    if {[drive $cell] <= [drive $master]} { continue }
    replace_cell $driver $cell
    sta::worst_slack_cmd max
    set worst [tcl::mathfunc::max {*}[lmap sink $sinks { slew_at $sink tt }]]
    if {$worst <= 55.0} { break }
  }
  puts [format "eco: leaf %s driver %s from %s to %s, %.1f ps at TT" $name [get_full_name $driver] $master \
    [get_property $driver ref_name] $worst]
}

# SLEW, SETUP AND HOLD
# Repair runs on the extracted wires. The first routed top had 37 pins over the slew limit at SS
# (wire15136/A at 468 ps) that the repair at global route had estimated under it, and setup and
# hold misses of 15 and 10 ps on port paths. Hold gets 15 ps of margin: flat timing with the
# engines' own parasitics read the top's hold up to 8 ps worse at SS than the top alone, and a
# trial of this ECO on the routed top of run r12 read +10.0 ps at FF here and +1.0 ps in a
# session of one corner on its own extraction, as sign-off times it. With 20 ps the repair
# found 7,568 endpoints short and stopped at its buffer limit of 5% (1,762 buffers, RSZ-0060),
# so the limit is 10%, and a repair that still reaches it keeps its buffers and says so.
foreach corner {ss tt ff} {
  puts [format "eco %s: setup %.1f ps, hold %.1f ps before" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Long nets with many loads: in run r12 the scan-enable branches of u_port_sw and the broadcast
# pipe read up to 381 ps at SS against 320 ps, which repair_design left. Each buffered net with
# 16 loads or more and a load over 290 ps at SS is split in two, the far half taking a copy of its
# buffer, as in the engine's ECO. The loop repeats the engine's; it moves into
# flow/scripts/eco.tcl when the engine's stages next run, since that file's content is in the
# engine's stamps and an edit now would rebuild the signed-off engine.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] < 17} { continue }
  set worst [tcl::mathfunc::max 0.0 {*}[lmap pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    slew_at $pin ss
  }]]
  if {$worst <= 290.0} { continue }
  set driver [lindex [get_cells -of_objects [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]] 0]
  if {$driver eq "" || ![string match {[BI][UN][FV]*} [get_property $driver ref_name]]} {
    puts [format "eco: %s reads %.0f ps but has no buffer to copy" [$net getName] $worst]
    continue
  }
  split_net $block $net eco_split_$split
  incr split
}
puts "eco: $split nets split for slew"
# Repeaters are BUFx4 or larger: a repeater lands at the nearest free row, which beside an engine
# can be far from where repair meant it, and in the same trial a BUFx2 put at the spine edge drove
# 169 um to scan_out[44]'s port buffer in the strip under the south-east engine (372 ps).
set_dont_use {BUFx2_* BUFx3_*}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use {BUFx2_* BUFx3_*}

# The cluster-bus outputs cross an engine from their port buffers, which repair leaves as they
# are: in run r12 ten of them read up to 332 ps at SS on their outputs. Each whose output reads
# over 280 ps at SS is sized to the first cell that brings it under.
set port_cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set sized 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match clu_out_* $port]} { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [get_cells [[$iterm getInst] getName]] }
  }
  set output [get_pins [get_full_name $driver]/Y]
  if {[slew_at $output ss] <= 280.0} { continue }
  set master [get_property $driver ref_name]
  foreach cell $port_cells {
    if {[drive $cell] <= [drive $master]} { continue }
    replace_cell $driver $cell
    sta::worst_slack_cmd max
    if {[slew_at $output ss] <= 280.0} { break }
  }
  puts [format "eco: %s driver %s from %s to %s, %.1f ps at SS" $port [get_full_name $driver] \
    $master [get_property $driver ref_name] [slew_at $output ss]]
  incr sized
}
puts "eco: $sized cluster-bus port buffers sized"

repair_timing -setup -setup_margin 5 -skip_last_gasp
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 10} message]} {
  puts "eco: hold repair stopped: $message"
}
foreach corner {ss tt ff} {
  puts [format "eco %s: setup %.1f ps, hold %.1f ps after" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
eco_finish M2-M7 M6-M7 $reports/eco_drc.rpt
global_connect

check_cells
write_db $build/eco.odb
