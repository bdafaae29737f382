source flow/scripts/asap7.tcl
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
# The views come from a copy of the func SDC without its driving cells, which write_timing_model
# would fold into every arc. Uncertainty and derates are taken out too, because the top applies
# its own to the view, and no SRAM lies on a port path, every port being registered.
set source [open constraints/cone_engine.func.sdc]
set target [open $build/views.sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $build/views.sdc
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_timing_model -library_name cone_engine_[string tolower $corner] -cell_name cone_engine \
  $views/cone_engine_[string tolower $corner].lib

# PHYSICAL VIEW
# The engine routes M1 to M5 and its grid ends on M5, so those layers are the only ones occupied
# and obstructed. Signal pins are the M4 pins of the east edge, and the supply pins the M5 straps.
# write_abstract_lef also obstructs the cells' Vt implant layers, which are dropped from OBS.
# The make rule runs this corner last, so the LEF appears only once both views exist.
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
