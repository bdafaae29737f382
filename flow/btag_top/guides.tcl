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

# GUIDES FOR THE UPPER REGISTER-TREE NETS
# The route stage asks for M6 and M7 on clock nets, but the global router still left some upper
# nets of the register trees (clock nets that reach only buffers) on M4 and M5. In run r18 (call
# 2) clknet_3_5_0_u_bcast_pipe/seed_centre_clk, from clkbuf_3_5_0 to the two leaf drivers that
# the balance stage had moved 80 um to their registers, had 12 guides on M4 and M5 and was routed
# 120 um long, 18% on M6 and M7: its two leaves came 58.5 ps after their parent against 35.5 ps
# in call 1 on the same placement, and their registers were the latest of the design (515.1 ps
# at SS, flat skew 121.2 ps). Two other upper nets over 30 um ran under 40% on M6 and M7
# (clknet_1_1_0_u_station1/data_clk, clknet_1_1__leaf_u_bcast_pipe/centre_clk).
# Each upper net whose pins spread over MIN_SPAN gcells or more gets a comb of guides: a trunk
# through the driver's gcell on M6 (along its row) or M7 (along its column), whichever gives the
# shorter comb, a tooth on the other layer to each load, and a drop on every layer at each pin.
# Returns the number of nets given guides.
proc upper_clock_guides {{min_span 8}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [string match htree_* [$net getName]]} { continue }
    if {[llength [$net getBTerms]]} { continue }
    set driver {}
    set loads {}
    set upper 1
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set cell [list [gcell_index $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [gcell_index $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
      if {[$iterm isOutputSignal]} {
        set driver $cell
      } elseif {[string match {BUF*} [[[$iterm getInst] getMaster] getName]] ||
                [string match {INV*} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $cell
      } else {
        set upper 0
      }
    }
    if {!$upper || $driver eq "" || [llength $loads] == 0} { continue }
    set cols [lmap cell [concat [list $driver] $loads] { lindex $cell 0 }]
    set rows [lmap cell [concat [list $driver] $loads] { lindex $cell 1 }]
    set col0 [tcl::mathfunc::min {*}$cols]
    set col1 [tcl::mathfunc::max {*}$cols]
    set row0 [tcl::mathfunc::min {*}$rows]
    set row1 [tcl::mathfunc::max {*}$rows]
    if {$col1 - $col0 + $row1 - $row0 < $min_span} { continue }
    lassign $driver driver_col driver_row
    set across [expr {$col1 - $col0}]
    set down [expr {$row1 - $row0}]
    foreach cell $loads {
      incr across [expr {abs([lindex $cell 1] - $driver_row)}]
      incr down [expr {abs([lindex $cell 0] - $driver_col)}]
    }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    if {$across <= $down} {
      odb::dbGuide_create $net $m6 $m6 [gcell_box $xs $ys $col0 $driver_row $col1 $driver_row] 0
      foreach cell $loads {
        lassign $cell col row
        if {$row == $driver_row} { continue }
        odb::dbGuide_create $net $m7 $m7 [gcell_box $xs $ys $col [expr {min($row, $driver_row)}] \
          $col [expr {max($row, $driver_row)}]] 0
      }
    } else {
      odb::dbGuide_create $net $m7 $m7 [gcell_box $xs $ys $driver_col $row0 $driver_col $row1] 0
      foreach cell $loads {
        lassign $cell col row
        if {$col == $driver_col} { continue }
        odb::dbGuide_create $net $m6 $m6 [gcell_box $xs $ys [expr {min($col, $driver_col)}] $row \
          [expr {max($col, $driver_col)}] $row] 0
      }
    }
    foreach cell [concat [list $driver] $loads] {
      lassign $cell col row
      set drop [gcell_box $xs $ys $col $row $col $row]
      foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $layer] $drop 0
      }
    }
    incr count
  }
  if {$count == 0} { error "no upper register-tree net spreads over $min_span gcells" }
  return $count
}

# Every set of straight guides, for the ECO's routing (::eco_before_route).
proc straight_guides {} {
  return [expr {[bus_guides] + [htree_guides] + [upper_clock_guides]}]
}
