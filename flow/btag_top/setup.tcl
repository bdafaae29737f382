source flow/scripts/asap7.tcl
source flow/scripts/checks.tcl
source flow/scripts/scan.tcl
set engine_views $::env(ENGINE_ABSTRACT)
set build $::env(TOP_BUILD)

# SLOW CORNER VIEWS
proc read_top_libs {} {
  global engine_views
  read_asap7_libs SS fakeram7_64x256
  read_liberty $engine_views/cone_engine_ss.lib
}

# MESH RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
proc set_mesh_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# CLUSTER-BUS PORT NETS
# The cluster-bus pins sit on the die's west and east edges beside the engines, and each bit
# crosses an engine on M6 between its pin and its port buffer at the spine edge. A cell that
# repair puts on such a net finds no row over the engine and lands in the strips above and below
# it: in run r12 the hold repair of the tree stage put 424 buffers on these nets there, the bits
# ran down to the strip and back, and the ECO's slew repair strung repeaters along the detours
# (wire13324/A at 537 ps). The nets are kept out of repair, so that hold buffers go between the
# port buffer and its station, inside the spine. Returns the number of nets.
proc hold_bus_port_nets {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match clu_* [$bterm getName]]} { continue }
    [$bterm getNet] setDoNotTouch 1
    incr count
  }
  if {$count != 2 * 513} { error "expected 1026 cluster-bus port nets, found $count" }
  return $count
}

# STRAIGHT GUIDES FOR THE CLUSTER-BUS PORT NETS
# Each port net runs from its pin on the die edge across an engine on M6 to its port buffer at the
# spine edge, on the pin's own row. The global router sees only about a third of the M6 tracks over
# an engine as free and sends many of these nets round: in run r13, 413 of the 512 input nets were
# longer than 120 um against 109 um straight, the worst 329.7 um with 73.8 um on M2, through the
# channel between the engine rows, and 18 read over 320 ps of slew at SS. Their guides are
# replaced by one M6 run on the rows of the pin and the buffer, and a drop on every layer at the
# buffer.
#
# Near the die's four corners 82 nets run the other way: their pins stand beside an engine, and
# their port buffers sit in the rows beyond its end, up to 20 um away at nearly the same x. A run
# on M6 alone left the router no vertical layer inside their guides: in run r15 the ECO's routing
# took clu_in_data[17] over M3 to M7 with 23 vias, 19.9 um for 12.4 um straight, among the 34
# other nets that climb the same 2 um at the south-west corner; with M5 and M7 added over its run
# (run r16, call 3) it ran 13.1 um with 9 vias. Each net that rises more than it runs gets them.
#
# Those bands were one or two gcells wide (0.57 um, nine M7 tracks each), at the die edge, where
# the engine leaves M7 as the only vertical layer: in run r18 (call 2) 35 nets shared them at each
# of the south corners, the router ran them off their guides in steps between M6 and M7, and five
# came out over their detour limit (clu_out_data[17], 20.4 um for 12.4 um straight, with 29 vias).
# The rising nets' bands are therefore RISE_SPREAD gcells wider on each side (clipped at the die
# edge), 45 to 54 M7 tracks for those 35 nets. Returns the number of nets.
proc bus_guides {{rise_spread 4}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set count 0
  set rising 0
  foreach bterm [$block getBTerms] {
    if {![string match clu_* [$bterm getName]]} { continue }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { error "[$net getName] has [llength $iterms] cell pins" }
    set pin [$bterm getBBox]
    set cell [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set cell_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set cell_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set pin_col [gcell_index $xs $pin_x]
    set pin_row [gcell_index $ys $pin_y]
    set cell_col [gcell_index $xs $cell_x]
    set cell_row [gcell_index $ys $cell_y]
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    set rows [lsort -integer [list $pin_row $cell_row]]
    set cols [lsort -integer [list $pin_col $cell_col]]
    if {abs($pin_y - $cell_y) > abs($pin_x - $cell_x)} {
      set col0 [expr {max(0, [lindex $cols 0] - $rise_spread)}]
      set col1 [expr {min([llength $xs] - 1, [lindex $cols 1] + $rise_spread)}]
      set run [gcell_box $xs $ys $col0 [lindex $rows 0] $col1 [lindex $rows 1]]
      foreach layer {M5 M6 M7} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $run 0
      }
      incr rising
    } else {
      set run [gcell_box $xs $ys [lindex $cols 0] [lindex $rows 0] [lindex $cols 1] [lindex $rows 1]]
      odb::dbGuide_create $net [$tech findLayer M6] [$tech findLayer M6] $run 0
    }
    set drop [gcell_box $xs $ys $cell_col $cell_row $cell_col $cell_row]
    foreach layer {M1 M2 M3 M4 M5 M7} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $drop 0
    }
    incr count
  }
  if {$rising == 0} { error "no cluster-bus port net rises more than it runs" }
  puts "bus guides: $rising of $count port nets given M5 and M7 over their rise"
  return $count
}
proc gcell_index {edges value} {
  set index 0
  foreach edge $edges {
    if {$edge > $value} { break }
    incr index
  }
  return [expr {$index - 1}]
}
proc gcell_box {xs ys col0 row0 col1 row1} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x1 [expr {$col1 + 1 < [llength $xs] ? [lindex $xs [expr {$col1 + 1}]] : [$die xMax]}]
  set y1 [expr {$row1 + 1 < [llength $ys] ? [lindex $ys [expr {$row1 + 1}]] : [$die yMax]}]
  set box [odb::Rect]
  $box init [lindex $xs $col0] [lindex $ys $row0] $x1 $y1
  return $box
}
