source flow/scripts/asap7.tcl
source flow/scripts/scan.tcl
source flow/scripts/checks.tcl
set build $::env(ENGINE_BUILD)
set macros {fakeram_256x64 fakeram7_64x28}

read_asap7_lefs $macros
read_asap7_libs SS $macros
read_verilog $build/synth.v
link_design cone_engine

# SCAN FLOPS
swap_scan_flops scan_en

# OUTLINE
# Sized from the scan netlist at 54% utilization with the macros counted, 1.3 times taller than
# wide. The core keeps 0.216 um (four sites) clear at the east and west edges and two rows at
# the north and south, because a rail that reaches the die edge becomes a supply pin of the
# abstract there and pdngen drops its vias. The die snaps to 0.432 um in x and 2.16 um in y,
# where the site grid meets the M5 and M4 tracks, so that the R0 and MY copies at the top land
# on the same tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {sqrt(($cell_area + $macro_area) / 0.54 / 1.3)}]
set width [expr {0.432 * round(($core_width + 0.432) / 0.432)}]
set height [expr {2.16 * round((1.3 * $core_width + 1.08) / 2.16)}]
set core [list 0.216 0.54 [expr {$width - 0.216}] [expr {$height - 0.54}]]
lassign $core core_west core_south core_east core_north
puts [format "outline: cells %.0f um2, macros %.0f um2, die %.3f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height \
  [expr {100 * ($cell_area + $macro_area) / ($core_east - $core_west) / ($core_north - $core_south)}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area $core
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# TEMPLATE BANKS
# A 2 x 2 block on the west edge, centred on mid-height. The fakeram pins all lie on the left edge,
# so the west column is mirrored (MY) to face east and the east column stays R0 to face west.
# Both open onto a 20 um channel for bank_xbar and the lanes' bank stages, and the tracks enter
# the channel through a 12 um gap between the two banks of each column. Macro corners sit on a
# 2.16 um grid in y so that the M4 pins fall on M4 tracks.
set channel 20.0
set gap 12.0
set banks {}
set vertex {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks [$inst getName] }
    fakeram7_64x28 { set vertex [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set block_bottom [expr {2.16 * round(($height - 2 * $bank_height - $gap) / 2 / 2.16)}]
set block_top [expr {$block_bottom + 2 * $bank_height + $gap}]
set east_column [expr {0.054 * round(($core_west + $bank_width + $channel) / 0.054)}]
set bank_places [list \
  [list $core_west $block_bottom MY] \
  [list $core_west [expr {$block_top - $bank_height}] MY] \
  [list $east_column $block_bottom R0] \
  [list $east_column [expr {$block_top - $bank_height}] R0]]
foreach bank $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
}

# VERTEX TABLE
# Flush with the north edge over the field between the banks and the pin edge, pins facing east
# toward the seed latch that issues its read.
set vertex_master [[ord::get_db] findMaster fakeram7_64x28]
set vertex_width [expr {double([$vertex_master getWidth]) / $dbu}]
set vertex_height [expr {double([$vertex_master getHeight]) / $dbu}]
set field_west [expr {$east_column + $bank_width}]
set vertex_x [expr {0.054 * round((($field_west + $width) / 2 - $vertex_width / 2) / 0.054)}]
set vertex_y [expr {2.16 * floor(($core_north - $vertex_height) / 2.16)}]
place_macro -macro_name $vertex -location [list $vertex_x $vertex_y] -orientation MY

# PINS
# Every signal pin is on M4 at the east edge, three tracks apart, in a band centred on the clock
# tap at mid-height. The broadcast slots sit around the tap in slot order, with the seed and
# score pins north of them and the configuration bus south, following the matching logic
# inside. Half of the scan pairs close the band at each end.
set chains [llength [get_ports scan_in*]]
set pins {}
for {set k [expr {$chains - 1}]} {$k >= $chains / 2} {incr k -1} {
  lappend pins "scan_out\[$k\]" "scan_in\[$k\]"
}
lappend pins scan_en
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend pins "score_data\[$bit\]" }
lappend pins score_valid
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend pins "seed_data\[$bit\]" }
lappend pins seed_valid bc_ready bc_last bc_valid
for {set bit 255} {$bit >= 0} {incr bit -1} { lappend pins "bc_data\[$bit\]" }
lappend pins rst_n cfg_valid
for {set bit 11} {$bit >= 0} {incr bit -1} { lappend pins "cfg_addr\[$bit\]" }
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend pins "cfg_data\[$bit\]" }
for {set k [expr {$chains / 2 - 1}]} {$k >= 0} {incr k -1} {
  lappend pins "scan_in\[$k\]" "scan_out\[$k\]"
}
set middle [expr {[llength $pins] / 2}]
set pins [linsert $pins $middle clk]
if {[llength $pins] != [llength [get_ports *]]} {
  error "pin list has [llength $pins] names for [llength [get_ports *]] ports"
}

set pin_pitch 0.144
set tap_y [expr {0.012 + 0.048 * round(($height / 2 - 0.012) / 0.048)}]
set pin_y [expr {$tap_y + $middle * $pin_pitch}]
foreach pin $pins {
  place_pin -pin_name $pin -layer M4 -location [list $width $pin_y] -pin_size {0.192 0.024} -force_to_die_boundary
  set pin_y [expr {$pin_y - $pin_pitch}]
}

# ROWS, TAPS AND GRID
# Rows keep 2 um from every macro so that the bank pins in the channel stay reachable.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2
source flow/cone_engine/pdn.tcl

check_macros
file mkdir $build/reports
check_supplies {VDD VSS} $build/reports
write_db $build/floorplan.odb
