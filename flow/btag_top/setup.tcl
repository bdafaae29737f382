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
