# The worst setup and hold slack of the whole block, and at each port the slack of its worst path
# ("none" where no constrained path goes through it, or a case value holds it), one line each, in ps.
proc port_slack {port min_max} {
  set pin [sta::get_port_pin $port]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return none
  }
  set slack [get_property $pin slack_$min_max]
  if {$slack eq "INF" || $slack eq "" || ([string is double -strict $slack] && abs($slack) > 1e6)} {
    return none
  }
  if {![string is double -strict $slack]} {
    error "unread slack_$min_max at [get_full_name $port]: $slack"
  }
  return [format %.1f $slack]
}

proc write_port_slacks {file title} {
  set lines {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend lines "port [get_full_name $port] [port_slack $port max] [port_slack $port min]"
  }
  set channel [open $file w]
  puts $channel $title
  puts $channel [format "worst %.1f %.1f" [worst_slack -max] [worst_slack -min]]
  puts $channel [join [lsort $lines] "\n"]
  puts $channel end
  close $channel
}
