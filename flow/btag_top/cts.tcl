source flow/btag_top/setup.tcl
source flow/btag_top/corners.tcl

# DESIGN
read_top_corners
read_db $build/placed.odb
set_asap7_rc
set_asap7_dont_use
set_mesh_rc
read_sdc_strict constraints/btag_top.func.sdc
unset_case_analysis [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

# FLOORPLAN FIGURES
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cone_engine"} { continue }
  regexp {_(nw|ne|sw|se)$} [$inst getName] -> quadrant
  dict set engines $quadrant $inst
}
set spine_west [[[dict get $engines sw] getBBox] xMax]
set spine_east [[[dict get $engines se] getBBox] xMin]
set centre_y [expr {([[[dict get $engines sw] getBBox] yMax] + [[[dict get $engines nw] getBBox] yMin]) / 2}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Macro boxes with a row of margin, which no buffer of the tree may land in.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $row_height}] [expr {[$box yMin] - 2 * $row_height}] \
    [expr {[$box xMax] + $row_height}] [expr {[$box yMax] + 2 * $row_height}]]
}

# CLOCK BUFFERS
# Each buffer is put on the site and row nearest its point. A point inside a macro's keepout goes
# to the keepout's nearest edge. Until run r19 it always went to the bottom edge: the clock pin of
# u_event_store/g_buffer[1] (R0) stands 0.7 um under the top of its keepout and 0.3 um inside its
# west side, and its buffer landed 49 um below it, at the foot of the SRAM. In run r18 (call 2)
# that wire, 105 um on M2 to M5, brought the SRAM's clock 70 ps after its buffer's output, at
# 497.2 ps against 377.4 ps wanted: one of the latest clk pins of the design, and its input
# registers then needed hold buffers in place of the clock lead. The other SRAM (MX) has its pin
# near the bottom edge, where the old rule served. In run r18's tree database no other tree buffer
# stands at the foot of a keepout.
proc clock_buffer {name master x y input output} {
  global db block keepouts row_height site_width core
  set width [[$db findMaster $master] getWidth]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} { continue }
    set edges [list [list [expr {$x - $x0}] west] [list [expr {$x1 - $x}] east] \
      [list [expr {$y - $y0}] south] [list [expr {$y1 - $y}] north]]
    switch [lindex [lsort -integer -index 0 $edges] 0 1] {
      west { set x [expr {$x0 - $width}] }
      east { set x $x1 }
      south { set y [expr {$y0 - $row_height}] }
      north { set y [expr {$y1 + $row_height - 1}] }
    }
  }
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {($x / $site_width) * $site_width}]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set orient R0
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} { set orient [$row getOrient]; break }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Nets are named after their driver with _net added, since a net named like an instance makes
# its SPEF nodes read as that instance's pins.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# CLOCK SINKS
# Every sink of clk is taken off the port's net. Engines go on the taps, the event-store SRAMs
# are hung on the register tree once it is built, and the registers and clock gates fall into
# one group for each half of the spine and one for each engine's port unit. The spine is split
# at the centre because one tree over its whole height put the branch buffers of the north
# registers south of the event store, more than 100 um from their leaves.
set clock_port_net [[$block findBTerm clk] getNet]
set sinks {}
set srams {}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "cone_engine"} { continue }
  if {[string match fakeram* $master]} {
    lappend srams $inst
  } else {
    lassign [$iterm getAvgXY] found x y
    set group [expr {$y > $centre_y ? "spine_north" : "spine_south"}]
    regexp {^u_port_(nw|ne|sw|se)/} [$inst getName] -> group
    set kind [expr {[string match ICG* $master] ? "gated" : "free"}]
    set members {}
    if {[dict exists $sinks $group $kind]} { set members [dict get $sinks $group $kind] }
    dict set sinks $group $kind [lappend members $iterm]
  }
}
foreach iterm [$clock_port_net getITerms] { $iterm disconnect }

# H-TREE
# Root at the clock pin, three trunk stages up the spine to the centre band, arms along it to both
# spine edges, and a leg from each arm end to every engine tap. All stages are the same buffer, so
# the four paths to the taps differ only by placement and wiring.
set tree_buffer BUFx12f_ASAP7_75t_L
set trunk [clock_net htree_trunk_0]
clock_buffer htree_root $tree_buffer $pin_x [$core yMin] $clock_port_net $trunk
foreach stage {1 2} {
  set next [clock_net htree_trunk_$stage]
  clock_buffer htree_trunk_$stage $tree_buffer $pin_x [expr {$centre_y * $stage / 3}] $trunk $next
  set trunk $next
}
set centre [clock_net htree_centre]
clock_buffer htree_centre $tree_buffer $pin_x $centre_y $trunk $centre

set arm_x [dict create w [expr {$spine_west + round(2.0 * $dbu)}] e [expr {$spine_east - round(3.0 * $dbu)}]]
set legs {}
foreach side {w e} {
  set arm [clock_net htree_arm_$side]
  clock_buffer htree_arm_$side $tree_buffer [dict get $arm_x $side] $centre_y $centre $arm
  foreach end {n s} {
    set leg [clock_net htree_leg_$end$side]
    clock_buffer htree_leg_$end$side $tree_buffer [dict get $arm_x $side] \
      [expr {$centre_y + ($end eq "n" ? 2 : -2) * $row_height}] $arm $leg
    dict set legs $end$side $leg
  }
}

# TAPS
set taps {}
foreach quadrant [dict keys $engines] {
  set engine [dict get $engines $quadrant]
  lassign [[$engine findITerm clk] getAvgXY] found tap_x tap_y
  set x [expr {[string index $quadrant 1] eq "w" ? $spine_west + round(1.0 * $dbu) : $spine_east - round(2.5 * $dbu)}]
  set net [clock_net htree_tap_$quadrant]
  clock_buffer htree_tap_$quadrant $tree_buffer $x $tap_y [dict get $legs $quadrant] $net
  [$engine findITerm clk] connect $net
  dict set taps $quadrant [list $x $tap_y]
}

# GROUP ROOTS
# Both spine halves hang from the centre and each port unit from its engine's leg, just ahead of
# the tap, so that a hop across an engine edge sees the skew of one leg only. In each group the
# clock gates and the free registers get a root of their own, so that both can be timed to the
# engine registers.
set group_points [dict create \
  spine_north [list $pin_x [expr {$centre_y + 4 * $row_height}] $centre] \
  spine_south [list $pin_x [expr {$centre_y - 4 * $row_height}] $centre]]
foreach quadrant [dict keys $taps] {
  lassign [dict get $taps $quadrant] x y
  set x [expr {[string index $quadrant 1] eq "w" ? $x + round(3.0 * $dbu) : $x - round(3.0 * $dbu)}]
  dict set group_points $quadrant [list $x $y [dict get $legs $quadrant]]
}

set tree_nets {}
set units {}
dict for {group kinds} $sinks {
  lassign [dict get $group_points $group] x y parent
  set point [clock_net clock_${group}_point]
  clock_buffer clock_${group}_point $tree_buffer [expr {$x + round(1.0 * $dbu)}] $y $parent $point
  dict for {kind iterms} $kinds {
    set root [clock_net clock_${group}_$kind]
    set buffer [clock_buffer clock_${group}_$kind $tree_buffer [expr {$x + round(2.0 * $dbu)}] \
      [expr {$y + ($kind eq "gated" ? 1 : -1) * $row_height}] $point $root]
    foreach iterm $iterms {
      $iterm connect $root
      if {$kind eq "gated"} {
        set gate [$iterm getInst]
        set gated_net [[$gate findITerm GCLK] getNet]
        lappend tree_nets [$gated_net getName]
        dict set units [$gate getName] [list $group [$gate findITerm CLK] $gated_net]
      }
    }
    lappend tree_nets [$root getName]
    if {$kind eq "free"} {
      dict set units [$buffer getName] [list $group [$buffer findITerm A] $root]
    }
  }
}
lappend tree_nets ctl_clk
global_connect

detailed_placement
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]] || [string match clock_*_point [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# REGISTER TREES
# Only the group roots, the gated nets and ctl_clk are built. The H-tree above them is left as
# placed, because an unlisted clock net would be buffered again from the port. The names go to
# the tree builder as one string, since a list would brace those with escaped brackets. Leaf
# clusters are held to 25 um and 12 sinks: the default clusters of the broadcast pipe's gated
# trees put 8 to 11 sinks on 90 to 120 um of M2 and M3, up to 143 ps of clock slew at TT (r10).
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -distance_between_buffers 30 -clk_nets [join $tree_nets] -apply_ndr none

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
# The arrival search is brought up to date first, since the path iterator reads what is there.
proc arrival {pin {corner ss}} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk $corner]} { error "no clk arrival at [get_full_name $pin]" }
  return [dict get $found clk $corner]
}

# Mean arrival at the registers that a net's tree reaches through its buffers. The tree
# builder's dummy loads are buffers with nothing on their output.
proc register_mean {net} {
  set sum 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets next]
    foreach iterm [$next getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[[$inst getMaster] isSequential]} {
        set sum [expr {$sum + [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]}]
        incr count
      }
    }
  }
  if {!$count} { error "no register below [$net getName]" }
  return [expr {$sum / $count}]
}

# ENGINE INSERTION DELAY
set report [open $::env(ENGINE_BUILD)/reports/final_ss.txt]
set engine_latency ""
while {[gets $report line] >= 0} {
  regexp {^clock_latency_mean_ps\s+([0-9.]+)$} $line -> engine_latency
}
close $report
if {$engine_latency eq ""} { error "no clock_latency_mean_ps in the engine's final report" }
set engine_latency [expr {$engine_latency * 1e-12}]

# The tap arrival is read at the tap buffer's output, because the engine's clock pin carries
# no clock path of its own in the timing view.
proc tap_mean {} {
  global engines
  set sum 0.0
  dict for {quadrant engine} $engines {
    set tap_arrival [arrival [get_pins htree_tap_$quadrant/Y]]
    puts [format "tap %s: %.1f ps at SS" $quadrant [expr {$tap_arrival * 1e12}]]
    set sum [expr {$sum + $tap_arrival}]
  }
  return [expr {$sum / 4}]
}

# DELAY CHAINS
# A chain of small buffers ahead of a clock pin delays everything below it. A stage is taken at
# 24 ps at SS, a little over what one adds, so that a chain falls short rather than overshoots,
# and the shortfall is measured again and made up in the next pass.
set chain_buffer BUFx2_ASAP7_75t_R
set stage_delay 24e-12
set chained 0
proc delay_ahead {iterm stages} {
  global chain_buffer chained
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  for {set k 0} {$k < $stages} {incr k} {
    set next [clock_net clock_delay_$chained]
    clock_buffer clock_delay_$chained $chain_buffer $x $y $net $next
    set net $next
    incr chained
  }
  $iterm connect $net
}

proc stages_for {delay} {
  global stage_delay
  return [expr {max(0, int($delay / $stage_delay + 0.3))}]
}

# The means are all taken before any chain goes in, because each edit makes the next read retime.
proc unit_means {} {
  global units
  set means {}
  dict for {name unit} $units {
    dict set means $name [register_mean [lindex $unit 2]]
  }
  return $means
}

proc settle {} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# TARGET ARRIVAL
# Every top register is timed to arrive with the engine registers, at the mean tap arrival plus
# the routed engine's own mean insertion delay. Where the latest spine register comes later than
# that, the four taps are delayed alike to meet it.
set means [unit_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set tap_stages [stages_for [expr {$latest - [tap_mean] - $engine_latency}]]
if {$tap_stages} {
  dict for {quadrant engine} $engines {
    delay_ahead [[$block findInst htree_tap_$quadrant] findITerm A] $tap_stages
  }
  settle
}
set target [expr {[tap_mean] + $engine_latency}]
puts [format "target register arrival %.1f ps at SS: %d stages at each tap, engine %.1f ps from its tap" \
  [expr {$target * 1e12}] $tap_stages [expr {$engine_latency * 1e12}]]

# GROUPS AND UNITS
# Each group point is delayed by the shortfall of its latest unit, then each clock gate and free
# root by its own.
foreach pass {1 2 3} {
  set means [unit_means]
  dict for {group point} $group_points {
    set group_latest ""
    dict for {name unit} $units {
      if {[lindex $unit 0] ne $group} { continue }
      set mean [dict get $means $name]
      if {$group_latest eq "" || $mean > $group_latest} { set group_latest $mean }
    }
    set stages [stages_for [expr {$target - $group_latest}]]
    if {$stages} { delay_ahead [[$block findInst clock_${group}_point] findITerm A] $stages }
    puts "delay pass $pass: $group point, $stages stages"
  }
  settle

  set means [unit_means]
  dict for {name unit} $units {
    set stages [stages_for [expr {$target - [dict get $means $name]}]]
    if {$stages} { delay_ahead [lindex $unit 1] $stages }
  }
  settle
}
puts "delay chains: $chained buffers"

dict for {name mean} [unit_means] {
  puts [format "unit %s (%s): %.1f ps" $name [lindex [dict get $units $name] 0] [expr {$mean * 1e12}]]
}

# SRAM CLOCKS
# Each event-store SRAM gets a buffer beside its clock pin, to arrive 50 ps ahead of the registers
# that drive its inputs, its hold requirement. The buffer is fed from the nearest clock net (of the
# spine's trees, the group points or the centre) that arrives early enough, and a delay chain ahead
# of it makes up the rest. Distance costs 0.3 ps a micron. The delay chains' small buffers are
# left out, because a long wire from them came 100 ps late, and so are the tree's late nets, because
# the nearest of them put an SRAM 48 ps behind its target.
set tree_candidates {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_*clock_spine_* $name] && ![string match clock_* $name] && $name ne "htree_centre_net"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver [$iterm getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [string match BUFx2_* [[$driver getMaster] getName]]} { continue }
    lassign [$iterm getAvgXY] found x y
    lappend tree_candidates [list $net [arrival [get_pins [$driver getName]/Y]] $x $y]
  }
}

set lead 50e-12
set buffer_delay 30e-12
set sram_targets {}
foreach sram $srams {
  set name [$sram getName]
  set sum 0.0
  set count 0
  foreach start [get_fanin -to [get_pins $name/*_in*] -startpoints_only -flat] {
    if {[get_property $start direction] ne "input" || ![sta::is_clock $start]} { continue }
    set sum [expr {$sum + [arrival $start]}]
    incr count
  }
  set wanted [expr {$sum / $count - $lead}]
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set best {}
  foreach candidate $tree_candidates {
    lassign $candidate net net_arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set early [expr {$wanted - $net_arrival - $buffer_delay}]
    if {$early < 0} { continue }
    set cost [expr {$early * 1e12 + 0.3 * $distance}]
    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $net] }
  }
  if {![llength $best]} { error "no clock net arrives early enough for $name" }
  set index [llength $sram_targets]
  set leaf [clock_net sram_clock_buffer_$index]
  clock_buffer sram_clock_buffer_$index $tree_buffer $pin_x $pin_y [lindex $best 1] $leaf
  [$sram findITerm clk] connect $leaf
  lappend sram_targets [list $name $wanted [[lindex $best 1] getName]]
}
settle
foreach entry $sram_targets {
  lassign $entry name wanted net
  set stages [stages_for [expr {$wanted - [arrival [get_pins $name/clk]]}]]
  set buffer [[[[$block findInst $name] findITerm clk] getNet] getITerms]
  foreach iterm $buffer {
    if {[$iterm isOutputSignal]} { delay_ahead [[$iterm getInst] findITerm A] $stages }
  }
}
settle
foreach entry $sram_targets {
  lassign $entry name wanted net
  puts [format "sram clock: %s from %s at %.1f ps, %.1f ps wanted" $name $net \
    [expr {[arrival [get_pins $name/clk]] * 1e12}] [expr {$wanted * 1e12}]]
}

# TIMING REPAIR
# The SDC is read again so that the port budgets count from the mean arrival of the built tree.
read_sdc constraints/btag_top.func.sdc
unset_case_analysis [get_ports scan_en]
set_dont_touch [get_cells {htree_* clock_*_point}]
hold_bus_port_nets
estimate_parasitics -placement
puts [format "clock tree: setup %.1f ps, hold %.1f ps before repair" [worst_slack -max] [worst_slack -min]]
repair_timing -setup -setup_margin 10 -skip_last_gasp
# Hold repair needs about 6,000 buffers, over the default share of 20% of the spine's cells,
# where it stops with RSZ-0060. About half of them sit on scan hops (QN to SI), which the chains
# stitched by place take across groups whose trees arrive up to 40 ps apart.
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
detailed_placement
global_connect

# CHECKS
check_constrained
check_cells
check_supplies {VDD VSS} $build/reports
write_db $build/cts.odb
