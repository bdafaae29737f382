source flow/scripts/asap7.tcl
source flow/scripts/scan.tcl
source flow/scripts/checks.tcl
set build $::env(ENGINE_BUILD)
set macros {fakeram_256x64 fakeram7_64x28}

read_asap7_libs SS $macros
read_db $build/floorplan.odb
set_asap7_rc
set_asap7_dont_use

# CONSTRAINTS
# The flow leaves scan enable free, so that shift paths are timed and repaired with the rest.
# The sign-off modes hold it by case analysis.
read_sdc_strict constraints/cone_engine.func.sdc
unset_case_analysis [get_ports scan_en]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60

# SCAN CHAINS
set scan_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set chains {}
for {set k 0} {$k < [llength [get_ports scan_in*]]} {incr k} {
  lappend chains $k
}
stitch_scan_chains $scan_flops $chains east scan_in scan_out 300 $build/reports/scan_chains.txt

# REPAIR
buffer_ports -inputs -outputs
repair_design
detailed_placement
repair_timing -setup

# Timing repair clones drivers in the scan enable tree and leaves some of its SE pins over the
# slew limit, so the electrical repair runs once more before the final legalization.
repair_design
detailed_placement
optimize_mirroring
global_connect

# CHECKS
check_constrained
check_macros
check_cells
check_supplies {VDD VSS} $build/reports
write_db $build/placed.odb
