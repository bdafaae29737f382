# ECO ON A ROUTED DATABASE
# eco_begin records every instance and net. After the edits, eco_finish legalizes only the new and
# resized cells, counts the nets whose pins changed or moved, and routes again.
proc eco_begin {} {
  global eco_cells eco_nets
  set eco_cells {}
  set eco_nets {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    dict set eco_nets [$net getName] [eco_pins $net]
  }
  global_route -start_incremental
}

proc eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc eco_unchanged {inst} {
  global eco_cells
  set name [$inst getName]
  return [expr {[dict exists $eco_cells $name] &&
                [dict get $eco_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

proc eco_finish {signal_layers clock_layers drc_report} {
  global eco_nets
  set block [ord::get_db_block]

  # Only new and resized cells move in legalization.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # The router on this machine does not keep the wires of a routed net: with them in place it
  # routed every net again over them and stopped on a broken net (checkConnectivity, signal 11).
  # So every signal wire is taken off and the whole block is routed again from the guides.
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set changed [expr {![dict exists $eco_nets [$net getName]] || [dict get $eco_nets [$net getName]] ne [eco_pins $net]}]
    foreach iterm [$net getITerms] {
      if {![eco_unchanged [$iterm getInst]]} { set changed 1 }
    }
    incr touched $changed
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: $touched nets changed, every net routed again"
  global_route -end_incremental
  # A level may reset some nets' guides here (::eco_before_route names a proc), before the router
  # reads them.
  if {[info exists ::eco_before_route]} {
    puts "eco: [$::eco_before_route] nets given guides by $::eco_before_route"
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $drc_report -verbose 1
  if {![design_is_routed]} {
    error "some nets are not routed after the ECO"
  }
}

# Parasitics of the routed database, read into every corner.
proc eco_parasitics {spef corners} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Splits a net in two along its longer side. The half away from the driver moves to a copy of
# the driver beside it, fed from the driver's input net, so its loads keep their logic depth.
proc split_net {block net name} {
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
  set driver_position [lindex [$driver getLocation] $axis]
  set far $high
  if {abs([lindex $low 0 $axis] - $driver_position) > abs([lindex $high end $axis] - $driver_position)} {
    set far $low
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap load $far { lindex $load 0 }]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / double([llength $far]))}]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_net]
  foreach mterm [[$driver getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    set pin [$driver findITerm [$mterm getName]]
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      [$copy findITerm [$mterm getName]] connect [$pin getNet]
    } elseif {[$pin isOutputSignal]} {
      [$copy findITerm [$mterm getName]] connect $branch
    }
  }
  foreach load $far {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $branch
  }
  puts "split: [$net getName], [llength $far] of [llength $loads] loads moved to a copy of [$driver getName]"
}

# Worst slew at a pin in ps, over rise and fall, at one corner (ss, tt or ff).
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

# Splits each long net with many loads whose slowest load reads over LIMIT ps, the far half
# taking a copy of its buffer (split_net). Nets with fewer than MIN_PINS pins, driver included,
# and nets held out of repair are left. CORNER names the corner whose slew is read; with none,
# the worst over the loaded corners. Returns the number of nets split.
proc split_slow_nets {min_pins limit {corner {}}} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] < $min_pins} { continue }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
      set slew [expr {$corner eq "" ? [get_property $pin slew_max] : [slew_at $pin $corner]}]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $limit} { continue }
    set driver [lindex [get_cells -of_objects [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]] 0]
    if {$driver eq "" || ![string match {[BI][UN][FV]*} [get_property $driver ref_name]]} {
      puts [format "eco: %s reads %.0f ps but has no buffer to copy" [$net getName] $worst]
      continue
    }
    split_net $block $net eco_split_$split
    incr split
  }
  puts "eco: $split nets split for slew"
  return $split
}
