# TIMING VIEW SDC
# The views come from a copy of the mode's SDC without its driving cells, which
# write_timing_model would fold into every arc. Uncertainty is taken out after it is read, because
# the level above applies its own. The derates stay for write_block_view, which measures them.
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
}

# SETUP AND HOLD TABLES OF THE INPUTS
# write_timing_model gives each input one setup and one hold value, timed with the input's slew at
# 0 and the SDC's derates set aside. The level above derates the view's delay arcs but not these
# values, which hold the block's own data path and clock tree, and its wires bring slews of 20 to
# 270 ps: in run r16 the top's session read the engines' inputs up to 52.6 ps of setup and 20 ps
# of hold better than flat timing did (model_edges). Each value becomes a table over the input's
# slew (check_slews, up to the cells' max_transition), from the worst path into the block with the
# SDC's derates at each slew, against the same path without them at 0, which the written value is.
set check_slews {5 40 80 160 320}

# The worst setup (max) or hold (min) slack of the paths that start at an input on one data edge,
# or "" where none is timed. The ports' slack properties are read after a full timing update (a
# port under case analysis read -360 ps before one), and every 40th input is checked against its
# worst path.
proc input_check_slack {port edge min_max} {
  set slack [get_property [get_ports $port] slack_${min_max}_$edge]
  if {$slack eq "INF"} {
    set slack ""
  } elseif {![string is double -strict $slack]} {
    error "unread slack_${min_max}_$edge at $port: $slack"
  }
  return $slack
}

proc input_check_pass {inputs} {
  worst_slack -max
  worst_slack -min
  set slacks {}
  set index 0
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach check {setup hold} min_max {max min} {
        set slack [input_check_slack $port $edge $min_max]
        if {$index % 40 == 0} {
          set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay $min_max \
            -group_path_count 1 -endpoint_path_count 1]
          set path_slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
          if {($slack eq "") != ($path_slack eq "")
              || ($slack ne "" && abs($slack - $path_slack) > 0.01)} {
            error "$check slack from $port ($edge): $slack ps as a property, $path_slack ps on its worst path"
          }
        }
        dict set slacks [list $port $edge $check] $slack
      }
    }
    incr index
  }
  return $slacks
}

proc input_check_offsets {} {
  global check_slews
  # Only inputs with a timed path are read: a port under case analysis has a slack property
  # that no path gives (scan_en of the engine, -360 ps), and the written view has no check on it.
  set inputs {}
  set untimed 0
  foreach port [all_inputs -no_clocks] {
    if {[llength [find_timing_paths -from $port -path_delay min_max -group_path_count 1]]} {
      lappend inputs [get_full_name $port]
    } else {
      incr untimed
    }
  }
  set derated {}
  foreach slew $check_slews {
    set_input_transition $slew [all_inputs -no_clocks]
    lappend derated [input_check_pass $inputs]
  }
  set_input_transition 0 [all_inputs -no_clocks]
  unset_timing_derate
  set plain [input_check_pass $inputs]
  set offsets {}
  dict for {key slack} $plain {
    set table {}
    foreach slacks $derated {
      set slack_derated [dict get $slacks $key]
      if {($slack_derated eq "") != ($slack eq "")} {
        error "[lindex $key 2] from [lindex $key 0] ([lindex $key 1]) is timed at one slew or derate\
          and not at another"
      }
      lappend table [expr {$slack eq "" ? 0.0 : $slack - $slack_derated}]
    }
    if {[lindex $table 0] < -1.0} {
      error "[lindex $key 2] from [lindex $key 0] ([lindex $key 1]): the derates gain\
        [lindex $table 0] ps"
    }
    dict set offsets {*}$key $table
  }
  puts "view: [dict size $plain] checks of [llength $inputs] inputs measured at\
    [llength $check_slews] slews; $untimed inputs have no timed path"
  return $offsets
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
  global check_slews
  set offsets [input_check_offsets]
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
  set check ""
  set edge ""
  set patched 0
  set template 0
  foreach line $lines {
    # Each scalar setup and hold value of an input becomes its table over the input's slew.
    if {!$template && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      lappend text "${indent}lu_table_template(view_check_slew) \{" \
        "${indent}  variable_1 : constrained_pin_transition;" \
        "${indent}  index_1(\"[join $check_slews {, }]\");" "${indent}\}"
      set template 1
    }
    if {[regexp {^\s*timing_type : ([a-z_]+);$} $line -> timing_type]} {
      set check [expr {$timing_type eq "setup_rising" ? "setup"
        : $timing_type eq "hold_rising" ? "hold" : "other"}]
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
      if {$check ni {setup hold}} {
        error "view pin $name has a constraint table under timing_type $timing_type"
      }
      if {![dict exists $offsets $name $edge $check]} {
        error "view pin $name has a $check check, but no offsets were measured for it"
      }
      set line "${indent}${edge}_constraint(view_check_slew) \{"
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line]} {
      error "view pin $name has a constraint table that is not scalar: $line"
    } elseif {$edge ne ""} {
      if {![regexp {^(\s*)values\("(-?[0-9.]+)"\);$} $line -> indent value]} {
        error "unparsed constraint line under $name: $line"
      }
      set figures {}
      foreach offset [dict get $offsets $name $edge $check] {
        lappend figures [format %.5f [expr {$value + $offset}]]
      }
      set line "${indent}values(\"[join $figures {, }]\");"
      set edge ""
      incr patched
    }
    lappend text $line
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)\s*\{} $line -> kind name]} {
      set check ""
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
  if {!$template} {
    error "$path has no lu_table_template to put the check tables beside"
  }
  set output [open $path w]
  puts -nonewline $output [join $text "\n"]
  close $output
  puts "view: $path, $count input pins and buses given their cells' max_transition,\
    $patched setup and hold values a table over their slew"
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
