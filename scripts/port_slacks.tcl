# The worst setup and hold slack of the whole block, and at each port the slack of its worst path
# ("none" where no constrained path goes through it, nothing is connected to it, or a case value
# holds it), one line each, in ps. An unconnected input port reads minus its input delay in a
# session of the Verilog netlist and no slack in one of the database.
proc port_slack {port min_max} {
  set pin [sta::get_port_pin $port]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return none
  }
  set connected [$pin connected_pin_iterator]
  set count 0
  while {[$connected has_next]} {
    $connected next
    incr count
  }
  $connected finish
  if {$count < 2} {
    return none
  }
  set slack [get_property $pin slack_$min_max]
  if {$slack eq "INF" || $slack eq "" || ([string is double -strict $slack] && abs($slack) > 1e6)} {
    return none
  }
  if {![string is double -strict $slack]} {
    error "unread slack_$min_max at [get_full_name $port]: $slack"
  }
  return [format %.2f $slack]
}

proc write_port_slacks {file title} {
  set lines {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend lines "port [get_full_name $port] [port_slack $port max] [port_slack $port min]"
  }
  set channel [open $file w]
  puts $channel $title
  puts $channel [format "worst %.2f %.2f" [worst_slack -max] [worst_slack -min]]
  puts $channel [join [lsort $lines] "\n"]
  puts $channel end
  close $channel
}
