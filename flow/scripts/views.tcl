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
# two north engines). Each input pin of the view is given the smallest max_transition of the cells
# that it drives at the view's corner: the standard cells' default_max_transition, or an SRAM's
# (227 ps, which the engine's clock meets before its tree is built). A bus takes the smallest
# limit of its bits.
proc write_block_view {library cell corner path} {
  write_timing_model -library_name $library -cell_name $cell $path
  set limits {}
  set supplies {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
      continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set limit ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set cell_limit [cell_max_transition [[[$iterm getInst] getMaster] getName] $corner]
        if {$limit eq "" || $cell_limit < $limit} {
          set limit $cell_limit
        }
      }
    }
    # An input that drives no cell (an unused bit) gets no limit.
    dict set limits [$bterm getName] [expr {$limit eq "" ? "none" : $limit}]
  }
  if {[dict size $limits] == 0} {
    error "no input port in the database"
  }
  set input [open $path]
  set lines [split [read $input] "\n"]
  close $input
  set text {}
  set name ""
  set count 0
  foreach line $lines {
    lappend text $line
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)\s*\{} $line -> kind name]} {
      continue
    }
    if {[regexp {^(\s*)direction : input;$} $line -> indent] && $name ni $supplies} {
      set found 0
      set limit ""
      dict for {port port_limit} $limits {
        if {$port eq $name || [string first "$name\[" $port] == 0} {
          set found 1
          if {$port_limit ne "none" && ($limit eq "" || $port_limit < $limit)} {
            set limit $port_limit
          }
        }
      }
      if {!$found} {
        error "view pin $name is no input port of the database"
      }
      if {$limit ne ""} {
        lappend text "${indent}max_transition : $limit;"
        incr count
      }
    }
  }
  set output [open $path w]
  puts -nonewline $output [join $text "\n"]
  close $output
  puts "view: $path, $count input pins and buses given their cells' max_transition"
}

# The default_max_transition of a cell's library at a corner, in ps: a standard cell's from the
# corner's INVBUF library, an SRAM's from its own.
proc cell_max_transition {master corner} {
  global platform cell_limits
  if {[string match *_ASAP7_75t_* $master]} {
    set file $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  } else {
    set file $platform/lib/NLDM/$master.lib
  }
  if {![info exists cell_limits($file)]} {
    if {![file exists $file]} {
      error "no Liberty file for $master at $corner"
    }
    set input [open $file rb]
    set text [read $input]
    close $input
    if {[string match *.gz $file]} {
      set text [zlib gunzip $text]
    }
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]
        || ![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
      error "no default_max_transition or time_unit in $file"
    }
    set cell_limits($file) [expr {$unit eq "ns" ? $limit * 1000.0 : double($limit)}]
  }
  return $cell_limits($file)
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
