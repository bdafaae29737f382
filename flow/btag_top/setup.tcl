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
