# Setup and hold slack at each pin of the timing views' boundaries, in one sta session of one
# kind, mode and corner (scripts/view_check.sh runs them and compares the kinds):
#   flat         both levels from their netlists and SPEFs, each engine copy read with -path
#   engine_view  the top's netlist and SPEF, each engine copy timed by the engine's Liberty view
#   top_view     a wrapper that holds btag_top as its Liberty view and nothing else
# Every kind reads the top's SDC with the same port budgets (see PORT BUDGETS), and writes one
# line a pin to REPORT: "pin SCOPE NAME SETUP HOLD", with SCOPE "top" for the top's ports and an
# engine copy's instance name for that copy's pins, and each slack in ps or "none" where no
# constrained path goes through the pin.
set kind $::env(KIND)
set mode $::env(MODE)
set corner $::env(CORNER)
set report [open $::env(REPORT) w]
puts $report "view_timing $kind $mode $corner"

source scripts/sta_libs.tcl
read_signoff_libs $corner [file rootname $::env(REPORT)]

# DESIGN
switch $kind {
  flat {
    read_verilog $::env(ENGINE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design btag_top
  }
  engine_view {
    read_liberty $::env(ENGINE_LIBERTY)
    read_verilog $::env(TOP_NETLIST)
    link_design btag_top
  }
  top_view {
    read_liberty $::env(ENGINE_LIBERTY)
    read_liberty $::env(TOP_LIBERTY)
    read_verilog $::env(WRAPPER)
    link_design btag_view_wrapper
  }
  default {
    error "unknown KIND $kind"
  }
}

set engines {}
foreach cell [get_cells -quiet -filter ref_name==cone_engine *] {
  lappend engines [get_full_name $cell]
}
set engines [lsort $engines]
if {$kind ne "top_view" && [llength $engines] != $::env(ENGINES)} {
  error "[llength $engines] cone_engine copies, $::env(ENGINES) expected"
}

if {$kind ne "top_view"} {
  read_spef $::env(TOP_SPEF)
}
if {$kind eq "flat"} {
  foreach engine $engines {
    read_spef -path $engine $::env(ENGINE_SPEF)
  }
}

# PORT BUDGETS
# The SDC counts each port budget from the clock arrival at a reference register, the one whose
# arrival lies nearest the mean of all registers (at_mean_arrival). The flat session picks it
# among all registers, the engines' included; a session that times a level by its view has no
# register inside it to pick, or picks another. So every session sets each budget from the same
# absolute figures: the flat reference's late clock arrival for -max and its early arrival for
# -min, added to an input's budget and taken from an output's, for both sides where the SDC gives
# one delay. The flat session
# reads the two arrivals of the pin that at_mean_arrival gives, and writes them to REFERENCE;
# the other kinds read them from there. With REFERENCE_CHECK=1 the flat session reads the SDC as
# it is, with OpenSTA's own -reference_pin, so that both ways can be set against each other.
set references {}
if {$kind ne "flat"} {
  set channel [open $::env(REFERENCE)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^reference (\S+) (-?[0-9.]+) (-?[0-9.]+) (\S+)$} $line -> clock early late pin]} {
      dict set references $clock [list $early $late $pin]
    } elseif {$line ne ""} {
      error "unparsed line of $::env(REFERENCE): $line"
    }
  }
  close $channel
}

proc reference_of {clock reference_pin} {
  global references kind
  if {$kind eq "flat"} {
    if {$reference_pin eq ""} {
      error "the SDC gives $clock no reference register in the flat session"
    }
    set pin $reference_pin
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach figure [list $early $late] {
      if {![string is double -strict $figure] || abs($figure) > 1e6} {
        error "no clock arrival at the reference pin [get_full_name $pin]: $figure"
      }
    }
    set entry [list $early $late [get_full_name $pin]]
    if {[dict exists $references $clock] && [dict get $references $clock] ne $entry} {
      error "two references for $clock: [dict get $references $clock] and $entry"
    }
    dict set references $clock $entry
  }
  if {![dict exists $references $clock]} {
    error "no reference arrival for clock $clock"
  }
  return [dict get $references $clock]
}

source scripts/port_budgets.tcl

set reference_check [expr {$kind eq "flat" && [info exists ::env(REFERENCE_CHECK)] && $::env(REFERENCE_CHECK)}]
if {!$reference_check} {
  resolve_port_budgets
}

# CONSTRAINTS
# The flag makes the SDC's port budget procedures propagate the clocks through the built tree.
set ::clock_tree_built 1
read_sdc constraints/btag_top.$mode.sdc

if {$kind eq "flat" && !$reference_check} {
  set channel [open $::env(REFERENCE) w]
  dict for {clock entry} $references {
    lassign $entry early late pin
    puts $channel [format "reference %s %.3f %.3f %s" $clock $early $late $pin]
  }
  close $channel
}

# SLACK AT A PIN
# The worst setup (max) or hold (min) slack of the paths through a set of leaf pins, from the
# timer's slack at each of them, or "none".
proc worst_slack_of {pins min_max} {
  set worst none
  foreach pin $pins {
    set slack [get_property $pin slack_$min_max]
    if {$slack eq "INF" || $slack eq "" || ([string is double -strict $slack] && abs($slack) > 1e6)} {
      continue
    }
    if {![string is double -strict $slack]} {
      error "unread slack_$min_max at [get_full_name $pin]: $slack"
    }
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "none" ? "none" : [format %.1f $worst]}]
}

# The slack through one port, from the timer's slack at the port's pin: an input's is that of its
# worst path out of the port, an output's that at the port. A port held by case analysis (scan_en)
# starts no path and reads "none".
proc port_slack {port min_max} {
  set pin [sta::get_port_pin $port]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return none
  }
  return [worst_slack_of [list $pin] $min_max]
}

# The leaf pins on an engine pin's flat net where its paths are read: for an input, the loads
# inside the copy (the view's own pin when the copy is a view); for an output, the loads and
# output ports outside it. Each path through the engine pin passes one of them and no other path
# does, since the net has one driver.
proc edge_pins {engine pin} {
  set inside [expr {[get_property $pin direction] eq "input"}]
  set found {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_hierarchical]} {
      continue
    }
    set name [get_full_name $other]
    if {[string match $engine/* $name] != $inside} {
      continue
    }
    if {[$other is_top_level_port]} {
      if {[get_property $other direction] eq "output"} {
        lappend found $other
      }
    } elseif {[get_property $other direction] eq "input"} {
      lappend found $other
    }
  }
  $connected finish
  return $found
}

# Objects with their names, in name order.
proc named {objects} {
  set found {}
  foreach object $objects {
    lappend found [list [get_full_name $object] $object]
  }
  return [lsort -index 0 $found]
}

worst_slack -max
foreach entry [named [all_inputs]] {
  lassign $entry port object
  if {$port in {clk ctl_clk}} {
    continue
  }
  puts $report "pin top $port [port_slack $object max] [port_slack $object min]"
}
foreach entry [named [all_outputs]] {
  lassign $entry port object
  puts $report "pin top $port [port_slack $object max] [port_slack $object min]"
}
foreach engine $engines {
  foreach entry [named [get_pins $engine/*]] {
    lassign $entry pin object
    # The clock is left out, and so are the supply pins VDD and VSS, which the view has as plain
    # inputs without arcs and the netlist's instance lacks.
    if {$pin in [list $engine/clk $engine/VDD $engine/VSS]} {
      continue
    }
    set pins [edge_pins $engine $object]
    puts $report "pin $engine [string range $pin [string length $engine/] end]\
      [worst_slack_of $pins max] [worst_slack_of $pins min]"
  }
}
puts $report end
close $report
