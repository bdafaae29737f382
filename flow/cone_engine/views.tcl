source flow/scripts/asap7.tcl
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
# As for the placed views, the SDC loses its driving cells, which write_timing_model would add
# to every arc, and the uncertainty and derates, which the top applies itself. The clock is
# propagated through the built tree, so the arcs hold the engine's own insertion delay.
set source [open constraints/cone_engine.func.sdc]
set target [open $build/final_views_[string tolower $corner].sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $build/final_views_[string tolower $corner].sdc
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_timing_model -library_name cone_engine_[string tolower $corner] -cell_name cone_engine \
  $views/cone_engine_[string tolower $corner].lib

# PHYSICAL VIEW
# Obstructions on M1 to M5 only, without the cells' Vt implant layers, so that the top routes
# M6 and M7 across the engine. The slow session runs last and writes it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/cone_engine.full.lef
  set source [open $views/cone_engine.full.lef]
  set target [open $views/cone_engine.lef w]
  set in_obstruction 0
  set keep 1
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in {M1 M2 M3 M4 M5}}]
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    }
    if {$keep} {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $views/cone_engine.full.lef
}
