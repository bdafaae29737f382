# CELL COUNTS
# Standard cells by Vt, leaving out taps, end caps and macros, which are no logic.
proc count_cells {} {
  set counts [dict create total 0 flops 0 L 0 R 0 SL 0 area 0.0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} { continue }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr counts total
    dict incr counts $vt
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      dict incr counts flops
    }
    dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $counts
}

# Utilization as the floorplan counts it, cells and macros over the core area.
proc core_utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK} && ![$master isBlock]} { continue }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

# LAYOUT PICTURE
# Writes every placed cell as "unit x0 y0 x1 y1" in microns, the unit being the first level of
# its instance name, and draws them with klayout.
proc write_layout_image {image width_px} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set boxes [file rootname $image].boxes
  set channel [open $boxes w]
  set die [$block getDieArea]
  puts $channel "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set unit macro
    } elseif {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
      if {![regexp {^([A-Za-z]\w*?)(?:\\?\[|/|\.)} [$inst getName] -> unit]} { set unit glue }
    } else {
      continue
    }
    set box [$inst getBBox]
    puts $channel "$unit [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
  close $channel
  exec $::env(PYTHON_EXE) flow/scripts/layout_image.py $boxes $image $width_px
}
