source flow/scripts/asap7.tcl
source flow/scripts/checks.tcl
source flow/scripts/eco.tcl
source flow/cone_engine/corners.tcl
set build $::env(ENGINE_BUILD)
set reports $build/reports

read_asap7_corners {SS FF} {fakeram_256x64 fakeram7_64x28}
read_db $build/routed.odb
set_asap7_rc
set_asap7_dont_use
set ::clock_tree_built 1
read_sdc_strict constraints/cone_engine.func.sdc
unset_case_analysis [get_ports scan_en]
eco_parasitics $build/eco.spef {ss ff}

# SLEW AND HOLD
# Slew is repaired on the extracted wires. Repair at global route left the scan-enable tree with
# up to 105 flops on one BUFx16f, whose far pins read 328 ps at SS and 338 ps at FF against
# 320 ps, and repair_design does not see them. Each buffered net with a load over 290 ps is split
# in two along its longer side, the far half taking a copy of the buffer. A fanout limit was tried
# first and put BUFx2 fanout buffers on the bank-select nets, which lost 199 ps of setup.
# Hold is repaired for what the extraction shows beyond the routing stage.
eco_begin
puts [format "eco: setup %.1f ps, hold %.1f ps before" [worst_slack -max] [worst_slack -min]]
split_slow_nets 16 290.0
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
eco_finish M2-M5 M4-M5 $reports/eco_drc.rpt
global_connect

check_cells
write_db $build/eco.odb
