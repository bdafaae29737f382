source flow/btag_top/setup.tcl
source flow/scripts/views.tcl
set corner $::env(TOP_CORNER)
set views $build/views
file mkdir $views

read_asap7_libs $corner fakeram7_64x256
read_liberty $engine_views/cone_engine_[string tolower $corner].lib
read_db $build/final.odb
set_asap7_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/btag_top_[string tolower $corner].spef
read_spef $views/btag_top_[string tolower $corner].spef

# TIMING VIEW
set ::clock_tree_built 1
read_view_sdc constraints/btag_top.func.sdc $build/final_views_[string tolower $corner].sdc {clk ctl_clk}
write_block_view btag_top_[string tolower $corner] btag_top $corner $views/btag_top_[string tolower $corner].lib

# NETLIST AND PHYSICAL VIEW
# The top routes up to M7 and its mesh reaches M9, so every layer is obstructed.
if {$corner eq "SS"} {
  write_block_netlist $views/btag_top.v
  write_block_lef $views/btag_top.lef {M1 M2 M3 M4 M5 M6 M7 M8 M9}
}
