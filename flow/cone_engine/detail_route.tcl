source flow/scripts/asap7.tcl
set build $::env(ENGINE_BUILD)
set reports $build/reports

read_db $build/grouted.odb

# DETAILED ROUTE
# The guides come from the global route in the database, and the layers are set again, since
# the router would otherwise be free to use M6 and above.
set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "some nets are not routed"
}

# ANTENNAS
# The ASAP7 technology has no antenna rules, so the check has nothing to find and no diode
# is added. It runs to show that.
check_antennas -report_file $reports/route_antennas.rpt

write_db $build/routed.odb
