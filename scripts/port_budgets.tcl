# set_input_delay and set_output_delay with -clock: the delay, moved by the reference's early or
# late arrival, without -reference_pin. Only the forms that the SDCs use are accepted.
proc budget_delay {command arguments} {
  set clock ""
  set reference_pin ""
  set sides {}
  set rest {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]] }
      -reference_pin { set reference_pin [lindex $arguments [incr index]] }
      -max - -min { lappend sides $word }
      default { lappend rest $word }
    }
  }
  if {$clock eq "" || [llength $rest] != 2} {
    error "unexpected form: $command $arguments"
  }
  lassign $rest delay ports
  if {![llength $sides]} {
    set sides {-max -min}
  }
  lassign [reference_of $clock $reference_pin] early late
  # An input's data leaves the reference's clock arrival plus the budget; an output's data is
  # required by that arrival less the budget. So the arrival adds to an input delay and is taken
  # from an output delay (as OpenSTA does with -reference_pin).
  set sign [expr {[string match *input* $command] ? 1 : -1}]
  foreach side $sides {
    set offset [expr {$side eq "-max" ? $late : $early}]
    $command -clock $clock $side [expr {$delay + $sign * $offset}] $ports
  }
}

# Every later set_input_delay and set_output_delay goes through budget_delay, with reference_of
# given by the script that sources this file.
proc resolve_port_budgets {} {
  rename ::set_input_delay ::budget_set_input_delay
  rename ::set_output_delay ::budget_set_output_delay
  proc ::set_input_delay {args} { budget_delay ::budget_set_input_delay $args }
  proc ::set_output_delay {args} { budget_delay ::budget_set_output_delay $args }
}
