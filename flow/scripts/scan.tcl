# SCAN FLOP SWAP
# OpenROAD has no scan_replace for ASAP7. Each DFFHQN is rebuilt as the SDFH of the same drive
# and Vt under the same name, with CLK, D and QN kept and SE on the net of ENABLE_PORT.
# SI stays open until the chains are stitched after global placement.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set plain {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
      lappend plain $inst
    }
  }

  foreach inst $plain {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
  }
  puts "scan swap: [llength $plain] flops now SDFH"
}

# SCAN CHAIN STITCHING
# Stitches FLOPS (placed SDFH instances) into one chain for each index in INDICES, from port
# IN_PORT[k] to port OUT_PORT[k] on edge SIDE. The flops are cut into strips of equal count
# along that edge. A chain leaves the edge through the first half of its strip and comes back
# through the second, so both of its ends lie near the pins, and strips are matched to ports in
# edge order. ASAP7 scan flops have QN only, so every stage inverts the shifted data.
proc stitch_scan_chains {flops indices side in_port out_port max_length report} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set chains [llength $indices]
  set total [llength $flops]
  if {$total > $chains * $max_length} {
    error "scan stitch: $total flops do not fit $chains chains of $max_length"
  }

  # position along the edge and depth away from it
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    switch $side {
      east { set along $y; set depth [expr {[$die xMax] - $x}] }
      west { set along $y; set depth [expr {$x - [$die xMin]}] }
      north { set along $x; set depth [expr {[$die yMax] - $y}] }
      south { set along $x; set depth [expr {$y - [$die yMin]}] }
    }
    lappend keyed [list $along $depth $flop]
  }
  set keyed [lsort -real -index 0 $keyed]

  # ports in edge order
  set ports {}
  foreach k $indices {
    set bterm [$block findBTerm "$in_port\[$k\]"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set along [expr {$side in {east west} ? [$box yMin] : [$box xMin]}]
    lappend ports [list $along $k]
  }
  set ports [lsort -real -index 0 $ports]

  set lengths {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set strip [lrange $keyed $start [expr {$end - 1}]]
    set half [expr {[llength $strip] / 2}]
    set outward [lsort -real -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set inward [lsort -real -decreasing -index 1 [lrange $strip $half end]]
    set k [lindex $ports $chain 1]

    # A chain may not end on a flop that already drives a port.
    set order [concat $outward $inward]
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      set net [[[lindex $order $last 2] findITerm QN] getNet]
      if {$net eq "NULL" || ![llength [$net getBTerms]]} { break }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set scan_in [$block findBTerm "$in_port\[$k\]"]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "$in_port\[$k\]"]
    }
    set previous [$scan_in getNet]
    foreach entry $order {
      set flop [lindex $entry 2]
      [$flop findITerm SI] connect $previous
      set previous [scan_output_net $block $flop]
    }
    drive_scan_out $block $out_port $k $previous

    lappend lengths "$k [llength $strip]"
    set start $end
  }

  set channel [open $report w]
  puts $channel "chain flops"
  foreach line [lsort -integer -index 0 $lengths] {
    puts $channel $line
  }
  close $channel
  puts "scan stitch: $total flops in $chains chains, at most [expr {($total + $chains - 1) / $chains}] a chain"
}

proc scan_output_net {block flop} {
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$flop getName]_scan"]
  }
  return [$iterm getNet]
}

# The scan outputs come from the RTL tied low. The tie and any buffer after it are removed, and
# the port moves onto the last flop's output net, where the port buffering of the flow finds it.
proc drive_scan_out {block out_port k net} {
  set bterm [$block findBTerm "$out_port\[$k\]"]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver [$iterm getInst]
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input_net $inputs {
      remove_if_unloaded $input_net
    }
  }
  $bterm disconnect
  odb::dbNet_destroy $port_net
  $bterm connect $net
}

# A tie cell left with no load is removed with its net.
proc remove_if_unloaded {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
  }
  if {$loads || [llength [$net getBTerms]]} { return }
  foreach driver $drivers {
    if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
  }
  odb::dbNet_destroy $net
}
