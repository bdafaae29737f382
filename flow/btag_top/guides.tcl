# Straight guides for the H-tree, with those of the cluster-bus port nets (bus_guides and the gcell
# helpers in setup.tcl), read by the global-route stage and the ECO.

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

# Every set of straight guides, for the ECO's routing (::eco_before_route).
proc straight_guides {} {
  return [expr {[bus_guides] + [htree_guides]}]
}
