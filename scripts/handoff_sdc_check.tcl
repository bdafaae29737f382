set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)

# DESIGN
source scripts/sta_libs.tcl
read_signoff_libs $corner [file rootname $::env(REPORT)]
if {$level eq "btag_top"} {
  read_liberty $::env(ENGINE_LIBERTY)
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# PLAIN READING
# The hand-off SDC must stand on its own in any STA, so a file that it sources is an error here,
# and the lines around read_sdc let the caller find every message that the SDC gives.
source scripts/port_slacks.tcl
rename ::source ::check_source
proc ::source {args} {
  error "the SDC sources [lindex $args end]"
}
puts "READ_SDC BEGIN"
read_sdc $::env(SDC)
puts "READ_SDC END"
rename ::source {}
rename ::check_source ::source

write_port_slacks $::env(REPORT) "handoff_sdc written $level $mode $corner"
