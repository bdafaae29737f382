source flow/btag_top/setup.tcl

# DESIGN
read_asap7_lefs fakeram7_64x256
read_lef $engine_views/cone_engine.lef
read_top_libs
read_verilog $build/synth.v
link_design btag_top
set_asap7_dont_use
set_asap7_rc
set_mesh_rc

# SCAN FLOPS
# Synchronizer flops stay out of the chains, so they go back to plain flops after the swap.
swap_scan_flops scan_en
set synchronizers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *_sync* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} { continue }
  regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  [$inst findITerm SE] disconnect
  set nets {}
  foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
  incr synchronizers
}
puts "scan swap: $synchronizers synchronizer flops kept plain"
read_sdc_strict constraints/btag_top.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }

# DIE FROM THE ENGINE OUTLINE
# Macro corners go on a grid of 0.432 um in x and 2.16 um in y, where the site grid meets the M5
# and M4 tracks, so that the R0 and MY engine copies and the SRAMs land on the same tracks.
set x_grid 0.432
set y_grid 2.16
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set row_height [um [$site getHeight]]
set engine_master [$db findMaster cone_engine]
set engine_width [um [$engine_master getWidth]]
set engine_height [um [$engine_master getHeight]]

set spine_width [snap 60.0 $x_grid]
set south_row [snap 10.0 $y_grid]
set north_row [expr {floor(($south_row + $engine_height + 12.0) / $y_grid) * $y_grid}]
set row_channel [expr {$north_row - $south_row - $engine_height}]
set die_width [expr {2 * $engine_width + $spine_width}]
set die_height [expr {ceil(($north_row + $engine_height + 6.0) / $row_height) * $row_height}]

# The core stops one row short of the south and north edges, because the outer rails would
# otherwise straddle the die edge and lose their vias.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set spine_west $engine_width
set spine_east [expr {$engine_width + $spine_width}]
set spine_centre [expr {($spine_west + $spine_east) / 2}]
set centre_band [expr {$south_row + $engine_height + $row_channel / 2}]
puts [format "die %.3f x %.3f um, spine %.3f um, channel %.3f um" $die_width $die_height $spine_width $row_channel]

# ENGINES
# The east copies are mirrored about the spine so that every engine's pin edge faces it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cone_engine"} { continue }
  set name [$inst getName]
  switch -glob -- $name {
    *_sw { set location [list 0 $south_row]; set orient R0 }
    *_nw { set location [list 0 $north_row]; set orient R0 }
    *_se { set location [list $spine_east $south_row]; set orient MY }
    *_ne { set location [list $spine_east $north_row]; set orient MY }
    default { error "engine $name has no quadrant" }
  }
  place_macro -macro_name $name -location $location -orientation $orient
}

# ENGINE EDGE STRIPS
# Run r17's engine LEF obstructs M1 to M5 from 0.216 um inside its west edge and 0.517 um
# inside its south and north edges; its pins and supply straps lie within that. Run r17's ECO
# routed a cluster-bus port net on M3 in the open strip between the die's west edge and the
# obstruction of u_engine_sw, outside its guides, and left a Metal Spacing violation against
# the obstruction. Each strip of an engine's outline that its obstruction leaves open is
# blocked on the same layers, so the top routes only beside or above the engines. Returns the
# number of blockages made.
proc engine_edge_blockages {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set layers {}
  set covered {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
    if {[lsearch $layers [$layer getName]] < 0} { lappend layers [$layer getName] }
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$layers eq {}} { error "$master_name has no routing obstruction" }
  set x0 [tcl::mathfunc::min {*}[lmap b $covered {lindex $b 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap b $covered {lindex $b 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap b $covered {lindex $b 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap b $covered {lindex $b 3}]]
  set width [$master getWidth]
  set height [$master getHeight]
  # Strips in the master's coordinates: west, east, south, north.
  set strips {}
  if {$x0 > 0} { lappend strips [list 0 0 $x0 $height] }
  if {$x1 < $width} { lappend strips [list $x1 0 $width $height] }
  if {$y0 > 0} { lappend strips [list 0 0 $width $y0] }
  if {$y1 < $height} { lappend strips [list 0 $y1 $width $height] }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} { continue }
    set origin [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} { error "[$inst getName] is placed $orient" }
    foreach strip $strips {
      lassign $strip sx0 sy0 sx1 sy1
      if {$orient in {MY R180}} { lassign [list [expr {$width - $sx1}] [expr {$width - $sx0}]] sx0 sx1 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $sy1}] [expr {$height - $sy0}]] sy0 sy1 }
      set rect [list [expr {[$origin xMin] + $sx0}] [expr {[$origin yMin] + $sy0}] \
        [expr {[$origin xMin] + $sx1}] [expr {[$origin yMin] + $sy1}]]
      foreach layer $layers {
        odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] {*}$rect
        incr count
      }
    }
  }
  return $count
}
puts "engine edges: [engine_edge_blockages cone_engine] routing blockages"

# EVENT STORE
# Both SRAMs face their pins west and meet at the centre band, where the lower one is flipped
# north to south so that the two read-data rows land on the same channel.
set store {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend store [$inst getName] }
}
set store [lsort $store]
if {[llength $store] != 2} { error "expected two event-store SRAMs, found [llength $store]" }
set sram_master [$db findMaster fakeram7_64x256]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set sram_x [snap [expr {$spine_centre - $sram_width / 2}] $x_grid]
# Flipped, the lower SRAM has its pins on the M4 tracks only half a grid step off the grid.
set store_low [expr {[snap [expr {$centre_band - $row_channel / 2 - $sram_height}] $y_grid] - $y_grid / 2}]
set store_high [snap [expr {$centre_band + $row_channel / 2}] $y_grid]
place_macro -macro_name [lindex $store 0] -orientation MX -location [list $sram_x $store_low]
place_macro -macro_name [lindex $store 1] -orientation R0 -location [list $sram_x $store_high]

# ROWS AND TAPS
# One micron of free rows around every macro keeps its pin edge open for the router.
cut_rows -halo_width_x 1 -halo_width_y 1

# The channels between the engine rows carry the clock and the routing only, so their rows are
# cut back to the spine.
set dbu [$block getDbUnitsPerMicron]
set channel_low [expr {round(($south_row + $engine_height) * $dbu)}]
set channel_high [expr {round($north_row * $dbu)}]
set spine_low [expr {round($spine_west * $dbu)}]
set spine_high [expr {round($spine_east * $dbu)}]
foreach core_row [$block getRows] {
  set box [$core_row getBBox]
  if {[$box yMin] < $channel_low || [$box yMax] > $channel_high} { continue }
  set name [$core_row getName]
  set orient [$core_row getOrient]
  set low [expr {max([$box xMin], $spine_low)}]
  set sites [expr {(min([$box xMax], $spine_high) - $low) / [$site getWidth]}]
  set y [$box yMin]
  odb::dbRow_destroy $core_row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $low $y $orient HORIZONTAL $sites [$site getWidth]
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# POWER GRID
file mkdir $build/reports
source flow/btag_top/pdn.tcl

# PINS
# Every pin is snapped to its track, which the placer reports one by one. A pin is as wide as a
# wire of its layer and runs along it, because square pins of 0.064 um left 3,500 rect-only
# violations in detailed routing where the narrower wires joined them.
suppress_message PPL 70
proc pin_row {ports layer edge start step} {
  upvar die_width die_width die_height die_height
  set position $start
  foreach port $ports {
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size {0.024 0.192} -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# The cluster bus crosses each engine row on M6 at one bit per track group, so that station k
# of a bit sits on the same row as its pins, and the centre band stays free for the clock.
# Under each M8 strap the via stacks down to the engines' M5 straps, one every 2.16 um, close
# every M6 track, so no bus pin is put there: the first global route left 426 overflows on M6
# at such pins.
set strap_bands {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} { continue }
      lappend strap_bands [list [expr {[$sbox yMin] / double($dbu) - 0.3}] [expr {[$sbox yMax] / double($dbu) + 0.3}]]
    }
  }
}

proc bus_positions {start count step} {
  upvar strap_bands bands
  set positions {}
  set y $start
  while {[llength $positions] < $count} {
    set clear 1
    foreach band $bands {
      if {$y > [lindex $band 0] && $y < [lindex $band 1]} { set clear 0; break }
    }
    if {$clear} { lappend positions $y }
    set y [expr {$y + $step}]
  }
  return $positions
}

proc bus_pins {ports layer edge positions} {
  upvar die_width die_width
  foreach port $ports y [lrange $positions 0 [expr {[llength $ports] - 1}]] {
    set x [expr {$edge eq "west" ? 0 : $die_width}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {0.192 0.032} -force_to_die_boundary
  }
}

set cluster_in [concat [bus clu_in_data 256] clu_in_valid [lrange [bus clu_in_data 512] 256 end]]
set cluster_out [concat [bus clu_out_data 256] clu_out_valid [lrange [bus clu_out_data 512] 256 end]]
set bus_step 0.384
set south_bus [bus_positions [expr {$south_row + 1.0}] 257 $bus_step]
set north_bus [bus_positions [expr {$north_row + 1.0}] 257 $bus_step]
if {[lindex $south_bus end] > $south_row + $engine_height - 1.0 || [lindex $north_bus end] > $north_row + $engine_height - 1.0} {
  error "the cluster-bus pins do not fit beside the engines between the M8 straps"
}
bus_pins [lrange $cluster_in 0 255] M6 west $south_bus
bus_pins [lrange $cluster_in 256 end] M6 west $north_bus
bus_pins [lrange $cluster_out 0 255] M6 east $south_bus
bus_pins [lrange $cluster_out 256 end] M6 east $north_bus

# South edge, west to east: control port, seeds, tracks split by the clock at the spine foot, scan.
set pin_step 0.192
set tracks [concat trk_valid trk_last [bus trk_data 256] trk_ready]
set half [expr {[llength $tracks] / 2}]
set clock_gap 2.0
pin_row [lrange $tracks 0 [expr {$half - 1}]] M5 south \
  [expr {$spine_centre - $clock_gap - $half * $pin_step}] $pin_step
pin_row [lrange $tracks $half end] M5 south [expr {$spine_centre + $clock_gap}] $pin_step
pin_row clk M5 south $spine_centre 0

set seeds [concat seed_valid seed_last [bus seed_data 32] seed_ready]
set seeds_start [expr {$spine_centre - $clock_gap - ($half + 4 + [llength $seeds]) * $pin_step}]
pin_row $seeds M5 south $seeds_start $pin_step

set control [concat ctl_clk ctl_rst_n ctl_req ctl_we [bus ctl_addr 16] [bus ctl_wdata 32] ctl_ack [bus ctl_rdata 32] rst_n]
pin_row $control M5 south [expr {$seeds_start - ([llength $control] + 4) * $pin_step}] $pin_step

set chains [llength [get_ports scan_in*]]
set scan [concat scan_en [bus scan_in $chains] [bus scan_out $chains]]
pin_row $scan M5 south [expr {$spine_centre + $clock_gap + ($half + 4) * $pin_step}] $pin_step

set scores [concat score_valid [bus score_data 32] score_ready]
pin_row $scores M5 north [expr {$spine_centre - [llength $scores] * $pin_step / 2}] $pin_step

# CHECKS
check_macros
check_supplies {VDD VSS} $build/reports

write_db $build/floorplan.odb
