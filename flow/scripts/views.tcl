# TIMING VIEW SDC
# The views come from a copy of the mode's SDC without its driving cells, which
# write_timing_model would fold into every arc. Uncertainty and derates are taken out after it is
# read, because the level above applies its own.
proc read_view_sdc {source target clocks} {
  set input [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {![string match set_driving_cell* $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  read_sdc $target
  foreach clock $clocks {
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold 0 [get_clocks $clock]
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}

# LIBERTY VIEW
# write_timing_model gives the view's pins no max_transition, so the level above neither repaired
# nor checked the slew that its wires bring to the block's inputs: in run r15 the top drove
# u_engine_nw/scan_in[13] 258 um up from a buffer at the die's south edge, and flat timing read
# 726 ps at the hold buffer behind that pin against the cells' 320 ps at SS (18 such cells in the
# two north engines). Each input pin of the view is given the max_transition of the standard cells
# at the view's corner (the libraries' default_max_transition), and every cell that an input
# reaches must be a standard cell, whose pins all carry that limit.
proc write_block_view {library cell corner path} {
  global platform
  write_timing_model -library_name $library -cell_name $cell $path
  set limit [asap7_max_transition $corner]
  set inputs 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
      continue
    }
    incr inputs
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ![string match *_ASAP7_75t_* $master]} {
        error "input [$bterm getName] reaches $master, which has no standard cell's slew limit"
      }
    }
  }
  if {$inputs == 0} {
    error "no input port in the database"
  }
  set input [open $path]
  set text [read $input]
  close $input
  set count [regsub -all -line {^(\s*)direction : input;$} $text "&\n\\1max_transition : $limit;" text]
  if {$count == 0} {
    error "no input pin in $path"
  }
  set output [open $path w]
  puts -nonewline $output $text
  close $output
  puts "view: $path, $count input pins and buses given max_transition $limit"
}

# The standard cells' default_max_transition at a corner, in the library's time unit (ps).
proc asap7_max_transition {corner} {
  global platform
  set input [open $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz rb]
  set text [zlib gunzip [read $input]]
  close $input
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
    error "no default_max_transition in the $corner INVBUF library"
  }
  return $limit
}

# ABSTRACT LEF
# write_abstract_lef also obstructs the cells' Vt implant layers, which are dropped from OBS
# with every layer not named in layers. Each supply strap of the pins is written as abutting
# pieces of at most 5.4 um, because the top's IR analysis draws a block's current from the
# centre of each pin shape. Whole straps would put all of it on one row across the block, and
# the drop inside the block is its own run's share.
proc write_block_lef {path layers} {
  write_abstract_lef -bloat_occupied_layers $path.full
  set input [open $path.full]
  set output [open $path w]
  set in_obstruction 0
  set keep 1
  set supply 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
      set supply 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in $layers}]
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {[regexp {^\s*PIN\s} $line]} {
      set supply 0
    } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set supply 1
    }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $y1 - $y0 > 5.4} {
      set pieces [expr {int(ceil(($y1 - $y0) / 5.4))}]
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set low [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]
        set high [expr {$y0 + ($y1 - $y0) * ($piece + 1) / $pieces}]
        puts $output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $low $x1 $high]
      }
      continue
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $path.full
}

# NETLIST
# Fill and taps have no Liberty view and are left out.
proc write_block_netlist {path} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $path
}
