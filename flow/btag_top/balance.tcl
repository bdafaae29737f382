# CLOCK BALANCE AND SLEW AT GLOBAL ROUTE
# These edits move cells or change the clock, so they run in the global-route stage on the
# router's estimate, ahead of detailed routing and of the extraction that the ECO's hold repair
# times. In run r13 they ran in the ECO after its extraction: a leaf driver moved there by 73.2 um
# launched a scan hop that the repair had passed on the old wires, and sign-off read -6.4 ps of
# hold at FF on it. Each proc needs the SDC read, the slow, typical and fast corners loaded and the
# parasitics estimated, and ends with the timing brought up to date.

# Arrivals are the register's latency midway between early and late, as sign-off takes them, in
# ps for each corner. The arrival search is brought up to date first.
proc arrivals {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} { error "no clk arrival at [get_full_name $pin]" }
  return [dict map {corner seconds} [dict get $found clk] { expr {$seconds * 1e12} }]
}

proc drive {cell} {
  regexp {x(\d+)} $cell -> size
  return $size
}

# TAP BALANCE
# The global router takes some H-tree legs off M6 and M7 onto M4 and M5, which the tree builder
# cannot foresee: in run r10 the west taps came 30 ps after the east ones, which had been within
# 1 ps at placement. Since run r14 the global-route stage holds those nets to straight guides on M6
# and M7, so clock_balance.tcl times the taps on straight wires. The leg buffer of every early tap
# is sized to the cell that brings its tap closest to the latest one. A leg also clocks its
# engine's port unit, so the hop across the engine edge keeps its balance. The legs of a side share an arm, so a second pass takes up
# what sizing one leg did to the other.
proc tap_arrival {quadrant} {
  return [dict get [arrivals [get_pins htree_tap_$quadrant/Y]] ss]
}

proc balance_taps {} {
  set quadrants {nw ne sw se}
  set leg_cells {}
  foreach size {12f 10 8 6f 5 4f 4 3 2} {
    foreach vt {L R} { lappend leg_cells BUFx${size}_ASAP7_75t_$vt }
  }
  foreach pass {1 2} {
    set taps [lmap quadrant $quadrants { tap_arrival $quadrant }]
    set latest [tcl::mathfunc::max {*}$taps]
    puts "balance: taps at [lmap quadrant $quadrants arrival $taps { format {%s %.1f} $quadrant $arrival }] ps"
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
      puts [format "balance: %s sized to %s, tap %.1f ps" $leg $best [tap_arrival $quadrant]]
    }
  }
  puts "balance: taps at [lmap quadrant $quadrants { format {%s %.1f} $quadrant [tap_arrival $quadrant] }] ps"
}

# EARLY PORT REGISTERS
# Sign-off holds the registers on port paths within 50 ps of the mean clock arrival at each
# corner. In run r12 u_track_ingress/in_last_q, on the short gated branch of the track ingress,
# came 62.1 ps early at SS. A port register more than LIMIT ps early at some corner gets a buffer
# ahead of its clock pin, of the size that brings it nearest the mean at all three corners.
# The scan ports are left out: scan enable reaches every register, and sign-off counts them in
# shift mode only, against 500 ps. Returns the register clock pins with their arrivals.
proc worst_offset {pin means} {
  set worst 0.0
  dict for {corner ps} [arrivals $pin] {
    set worst [expr {max($worst, abs($ps - [dict get $means $corner]))}]
  }
  return $worst
}

proc delay_early_port_registers {limit} {
  set block [ord::get_db_block]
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
  puts "balance: mean clk arrival [dict map {corner ps} $means { format %.1f $ps }] ps, [dict size $port_registers] port registers"

  set delay_cells {}
  foreach size {2 3 4} {
    foreach vt {L R SL} { lappend delay_cells BUFx${size}_ASAP7_75t_$vt }
  }
  set delayed 0
  set earliest {0.0 none}
  dict for {pin corners} $register_pins {
    set name [get_full_name $pin]
    if {![dict exists $port_registers [file dirname $name]]} { continue }
    set early 0
    dict for {corner seconds} $corners {
      set ahead [expr {[dict get $means $corner] - $seconds * 1e12}]
      if {$ahead > [lindex $earliest 0]} { set earliest [list $ahead "$name at $corner"] }
      if {$ahead > $limit} { set early 1 }
    }
    if {!$early} { continue }
    set before [arrivals $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells 0]] balance_clock_delay_$delayed]
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block balance_clock_delay_${delayed}_net]
    $branch setSigType CLOCK
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set best [lindex $delay_cells 0]
    set best_offset [worst_offset $pin $means]
    foreach cell [lrange $delay_cells 1 end] {
      replace_cell balance_clock_delay_$delayed $cell
      set offset [worst_offset $pin $means]
      if {$offset < $best_offset} { set best $cell; set best_offset $offset }
    }
    replace_cell balance_clock_delay_$delayed $best
    puts "balance: $name delayed by $best from [dict map {c ps} $before { format %.1f $ps }] to [dict map {c ps} [arrivals $pin] { format %.1f $ps }] ps"
    incr delayed
  }
  puts [format "balance: earliest port register %.1f ps ahead of the mean (%s), %d delayed" \
    {*}$earliest $delayed]
  return $register_pins
}

# REGISTER CLOCK SLEW
# Sign-off holds the slew at register clock pins to 60 ps at TT. In run r12 19 pins read up to
# 104.8 ps. The worst leaf, clknet_4_5__leaf_u_bcast_pipe/seed_centre_clk, ran 88 um from its
# buffer to 15 sinks within 4 um, and a BUFx24 in place of its BUFx12f still read 102 ps there,
# so the wire sets the slew. The driver of each leaf net with a pin over LIMIT ps at TT is moved
# to the centre of its sinks where it stands more than 20 um from it, and otherwise sized up to
# the first cell that brings the pins under LIMIT.
proc speed_slow_leaves {register_pins limit} {
  set block [ord::get_db_block]
  set leaf_pins {}
  set slow_leaves {}
  dict for {pin corners} $register_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaf_pins [$net getName] $pin
    if {[slew_at $pin tt] > $limit} { dict set slow_leaves [$net getName] $net }
  }
  set dbu [$block getDbUnitsPerMicron]
  set leaf_cells {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  dict for {name net} $slow_leaves {
    set sinks [dict get $leaf_pins $name]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $sinks 0]] -filter "direction==output"]]
    set worst [tcl::mathfunc::max {*}[lmap sink $sinks { slew_at $sink tt }]]
    set master [get_property $driver ref_name]
    if {![string match BUF* $master] || [string match {htree_*} [get_full_name $driver]]} {
      puts [format "balance: leaf %s reads %.1f ps at TT, driven by %s (%s), left as it is" $name $worst [get_full_name $driver] $master]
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
      # The tree builder's dummy loads (clkload*, an inverter with its output free) stand where it
      # put the driver, and go with it: in call 6 of run r16 clkload15 stayed 53 um
      # from the ten flops of clknet_4_4__leaf_u_bcast_pipe/seed_centre_clk after their driver
      # moved, and that wire made the leaf the latest of the design (flat skew 103.7 ps at SS).
      set loads 0
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkload* [$load getName]]} {
          $load setLocation $x $y
          $load setPlacementStatus PLACED
          incr loads
        }
      }
      puts [format "balance: leaf %s reads %.1f ps at TT, driver %s moved %.1f um to its %d sinks, with %d dummy loads" \
        $name $worst [get_full_name $driver] $distance [llength $sinks] $loads]
      continue
    }
    foreach cell $leaf_cells {
      if {[drive $cell] <= [drive $master]} { continue }
      replace_cell $driver $cell
      sta::worst_slack_cmd max
      set worst [tcl::mathfunc::max {*}[lmap sink $sinks { slew_at $sink tt }]]
      if {$worst <= $limit} { break }
    }
    puts [format "balance: leaf %s driver %s from %s to %s, %.1f ps at TT" $name [get_full_name $driver] $master \
      [get_property $driver ref_name] $worst]
  }
}

# CLUSTER-BUS OUTPUT BUFFERS
# The cluster-bus outputs cross an engine from their port buffers, which repair leaves as they
# are: in run r12 ten of them read up to 332 ps at SS on their outputs. Each whose output reads
# over LIMIT ps at SS is sized to the first cell that brings it under.
proc size_bus_outputs {limit} {
  set block [ord::get_db_block]
  set port_cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
  set sized 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match clu_out_* $port]} { continue }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [get_cells [[$iterm getInst] getName]] }
    }
    set output [get_pins [get_full_name $driver]/Y]
    if {[slew_at $output ss] <= $limit} { continue }
    set master [get_property $driver ref_name]
    foreach cell $port_cells {
      if {[drive $cell] <= [drive $master]} { continue }
      replace_cell $driver $cell
      sta::worst_slack_cmd max
      if {[slew_at $output ss] <= $limit} { break }
    }
    puts [format "balance: %s driver %s from %s to %s, %.1f ps at SS" $port [get_full_name $driver] \
      $master [get_property $driver ref_name] [slew_at $output ss]]
    incr sized
  }
  puts "balance: $sized cluster-bus port buffers sized"
}
