source flow/btag_top/setup.tcl

# DESIGN
read_top_libs
read_db $build/floorplan.odb
set_asap7_dont_use
set_asap7_rc
set_mesh_rc

# CONSTRAINTS
# The flow leaves scan enable free, so that shift paths are timed and repaired with the rest.
# The sign-off modes hold it by case analysis.
read_sdc_strict constraints/btag_top.func.sdc
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]

# CLUSTER-BUS STATIONS
# Each station is a column of one flop per bit, put on the row of that bit's pins, so the
# bus runs straight from the west pins through the four columns to the east pins. Two columns
# stand on each side of the event store, clear of the engine-facing registers at the spine edges.
set engine_width [[[$block findInst u_engine_sw] getBBox] getDX]
set spine_west $engine_width
set spine_east [expr {[[$block getDieArea] xMax] - $engine_width}]
set column_x [list \
  [expr {$spine_west + 5 * $dbu}] \
  [expr {$spine_west + 9 * $dbu}] \
  [expr {$spine_east - 11 * $dbu}] \
  [expr {$spine_east - 7 * $dbu}]]

proc pin_row_of {port} {
  upvar block block row_height row_height core core
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {([$core yMin] + ($y - [$core yMin]) / $row_height * $row_height)}]
}

# Taps and end caps are fixed before the stations, so a flop that would land on one moves east.
set fixed {}
set row_orient {}
foreach core_row [$block getRows] {
  dict set row_orient [lindex [$core_row getOrigin] 1] [$core_row getOrient]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} { continue }
  if {[regexp {^u_station(\d)/out_data\\?\[(\d+)\\?\]} [$inst getName] -> station bit]} {
    set y [pin_row_of clu_in_data\[$bit\]]
  } elseif {[regexp {^u_station(\d)/out_valid} [$inst getName] -> station]} {
    set y [pin_row_of clu_in_valid]
  } else {
    continue
  }
  set x [expr {[lindex $column_x $station] / $site_width * $site_width}]
  set width [[$inst getMaster] getWidth]
  if {[dict exists $fixed $y]} {
    foreach span [lsort -integer -index 0 [dict get $fixed $y]] {
      lassign $span low high
      if {$x < $high && $low < $x + $width} { set x $high }
    }
  }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 4 * 513} { error "placed $placed station flops, expected [expr {4 * 513}]" }
puts "stations: $placed flops in four columns"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# SCAN CHAINS
# The spine chains follow the engines' chains on the scan ports, and the last port carries the
# ctl_clk flops. Chains are cut along the south edge, where the scan pins are.
set engine_chains [expr {4 * [llength [get_pins u_engine_sw/scan_in*]]}]
set ctl_net [[$block findBTerm ctl_clk] getNet]
set core_flops {}
set ctl_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  if {[[$inst findITerm CLK] getNet] eq $ctl_net} {
    lappend ctl_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set ports [llength [get_ports scan_in*]]
set core_chains {}
for {set k $engine_chains} {$k < $ports - 1} {incr k} { lappend core_chains $k }
stitch_scan_chains $core_flops $core_chains south scan_in scan_out 300 $build/reports/scan_chains_clk.txt
stitch_scan_chains $ctl_flops [expr {$ports - 1}] south scan_in scan_out 300 $build/reports/scan_chains_ctl_clk.txt

# REPAIR
# The cluster-bus port buffers start at their pins above the engines and may travel the whole
# engine width to the spine edge, so the legalizer gets that much room in x.
buffer_ports -inputs -outputs
repair_design
set reach [expr {$engine_width / $dbu + 20}]
detailed_placement -max_displacement [list $reach 20]
repair_timing -setup -skip_pin_swap
detailed_placement -max_displacement [list $reach 20]
global_connect

# CHECKS
check_constrained
check_macros
check_cells
check_supplies {VDD VSS} $build/reports
write_db $build/placed.odb
