set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set kind $::env(KIND)

# DESIGN
# The libraries are those of the plain session that checks the written SDC.
source scripts/sta_libs.tcl
read_signoff_libs $corner $::env(LIB_PREFIX)
if {$level eq "btag_top"} {
  read_liberty $::env(ENGINE_LIBERTY)
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# PORT BUDGETS
# The native session reads the SDC as sign-off does, with each budget counted from the reference
# register's clock arrival (-reference_pin), and writes the slack at every port. The written
# session gives each budget as a plain figure, the reference's late arrival added to an input's
# -max and taken from an output's, its early arrival for -min, so that the SDC needs no register
# of the block's own and reads in any STA.
proc reference_of {clock reference_pin} {
  if {$reference_pin eq ""} {
    error "the SDC gives $clock no reference register"
  }
  set early [get_property $reference_pin arrival_min_rise]
  set late [get_property $reference_pin arrival_max_rise]
  foreach figure [list $early $late] {
    if {![string is double -strict $figure] || abs($figure) > 1e6} {
      error "no clock arrival at the reference pin [get_full_name $reference_pin]: $figure"
    }
  }
  return [list $early $late]
}

source scripts/port_budgets.tcl
if {$kind eq "written"} {
  resolve_port_budgets
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

if {$kind eq "written"} {
  write_sdc -no_timestamp -digits 3 $::env(OUT)
  exit
}

# SLACK AT THE PORTS
source scripts/port_slacks.tcl
write_port_slacks $::env(OUT) "handoff_sdc native $level $mode $corner"
