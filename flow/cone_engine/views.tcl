source flow/scripts/asap7.tcl
source flow/scripts/views.tcl
set build $::env(ENGINE_BUILD)
set corner $::env(ENGINE_CORNER)
set views $build/views
file mkdir $views

read_asap7_libs $corner {fakeram_256x64 fakeram7_64x28}
read_db $build/final.odb
set_asap7_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/cone_engine_[string tolower $corner].spef
read_spef $views/cone_engine_[string tolower $corner].spef

# TIMING VIEW
# The clock is propagated through the built tree, so the arcs hold the engine's own insertion delay.
set ::clock_tree_built 1
read_view_sdc constraints/cone_engine.func.sdc $build/final_views_[string tolower $corner].sdc clk
write_block_view cone_engine_[string tolower $corner] cone_engine $corner $views/cone_engine_[string tolower $corner].lib

# NETLIST AND PHYSICAL VIEW
# The LEF obstructs M1 to M5 only, so that the top routes M6 and M7 across the engine. The slow
# session runs last and writes both.
if {$corner eq "SS"} {
  write_block_netlist $views/cone_engine.v
  write_block_lef $views/cone_engine.lef {M1 M2 M3 M4 M5}
}
