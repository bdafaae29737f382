# Straight guides for the H-tree and the corner port nets, with those of the cluster-bus port nets
# (bus_guides and the gcell helpers in setup.tcl), read by the global-route stage and the ECO.

# STRAIGHT GUIDES FOR THE H-TREE
# The H-tree's trunk, centre, arms and legs are long nets of few pins in a line. In the first
# global route of run r14 the west legs ran 119 and 74 um on M6 beside their 76 um on M7, which
# makes their taps late against the east ones that ran straight, and after the balance stage
# there is no tap sizing left to take that up. Each such net gets one guide on M7 (vertical) or
# M6 (horizontal) over the band of its pins, and a drop on every layer at each pin. Nets whose
# pins spread across the run by more than MAX_SPREAD gcells keep the router's guides. Returns the
# number of nets given guides.
proc htree_guides {{max_spread 8}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set count 0
  foreach net [$block getNets] {
    if {![string match htree_* [$net getName]] || [string match htree_tap_* [$net getName]]} { continue }
    set cols {}
    set rows {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend cols [gcell_index $xs [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend rows [gcell_index $ys [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set col0 [tcl::mathfunc::min {*}$cols]
    set col1 [tcl::mathfunc::max {*}$cols]
    set row0 [tcl::mathfunc::min {*}$rows]
    set row1 [tcl::mathfunc::max {*}$rows]
    set layer [expr {$row1 - $row0 >= $col1 - $col0 ? "M7" : "M6"}]
    if {min($row1 - $row0, $col1 - $col0) > $max_spread} {
      puts "htree guides: [$net getName] spreads over [expr {$col1 - $col0}] x [expr {$row1 - $row0}] gcells, left to the router"
      continue
    }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] [gcell_box $xs $ys $col0 $row0 $col1 $row1] 0
    foreach col $cols row $rows {
      set drop [gcell_box $xs $ys $col $row $col $row]
      foreach drop_layer {M1 M2 M3 M4 M5 M6 M7} {
        odb::dbGuide_create $net [$tech findLayer $drop_layer] [$tech findLayer $drop_layer] $drop 0
      }
    }
    incr count
  }
  return $count
}

# GUIDES FOR THE CORNER PORT NETS
# bus_guides gives each port net one run on M6, the layer of its pin, since nearly every net
# crosses an engine on its pin's row. Near the die's four corners 82 nets run the other way: their
# pins stand beside an engine, and their port buffers sit in the rows beyond its end, up to 20 um
# away at nearly the same x. A run on M6 there leaves the router no vertical layer inside its
# guides: in run r15 the ECO's routing took clu_in_data[17] over M3 to M7 with 23 vias, 19.9 um
# for 12.4 um straight, among the 34 other nets that climb the same 2 um at the south-west
# corner; with M5 and M7 added (run r15's routed database, ECO of commit 44fab07) it ran 13.1 um
# with 9 vias. Each net that rises more than it runs gets M5 and M7 as well over the box from
# its pin to its buffer. Call it after bus_guides. Returns the number of nets.
proc corner_bus_guides {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match clu_* [$bterm getName]]} { continue }
    set iterm [lindex [[$bterm getNet] getITerms] 0]
    set pin [$bterm getBBox]
    set cell [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set cell_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set cell_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {abs($pin_y - $cell_y) <= abs($pin_x - $cell_x)} { continue }
    set cols [lsort -integer [list [gcell_index $xs $pin_x] [gcell_index $xs $cell_x]]]
    set rows [lsort -integer [list [gcell_index $ys $pin_y] [gcell_index $ys $cell_y]]]
    set box [gcell_box $xs $ys [lindex $cols 0] [lindex $rows 0] [lindex $cols 1] [lindex $rows 1]]
    foreach layer {M5 M7} {
      odb::dbGuide_create [$bterm getNet] [$tech findLayer $layer] [$tech findLayer $layer] $box 0
    }
    incr count
  }
  if {$count == 0} { error "no cluster-bus port net rises more than it runs" }
  return $count
}

# Every set of straight guides, for the ECO's routing (::eco_before_route).
proc straight_guides {} {
  set count [expr {[bus_guides] + [htree_guides]}]
  puts "straight guides: [corner_bus_guides] corner port nets given M5 and M7 over their rise"
  return $count
}
