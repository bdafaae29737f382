source flow/scripts/asap7.tcl
source flow/scripts/views.tcl
set build $::env(ENGINE_BUILD)
set corner $::env(ENGINE_CORNER)
set macros {fakeram_256x64 fakeram7_64x28}
set views $build/abstract
file mkdir $views

read_asap7_libs $corner $macros
read_db $build/placed.odb
set_asap7_rc
estimate_parasitics -placement

# TIMING VIEW
# No SRAM lies on a port path, every port being registered.
read_view_sdc constraints/cone_engine.func.sdc $build/views.sdc clk
write_block_view cone_engine_[string tolower $corner] cone_engine $corner $views/cone_engine_[string tolower $corner].lib

# PHYSICAL VIEW
# The engine routes M1 to M5 and its grid ends on M5, so those layers are the only ones occupied
# and obstructed. Signal pins are the M4 pins of the east edge, and the supply pins the M5 straps.
# The make rule runs this corner last, so the LEF appears only once both views exist.
if {$corner eq "SS"} {
  write_block_lef $views/cone_engine.lef {M1 M2 M3 M4 M5}
}
