# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE RAILS AND STRAPS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M8 AND M9 MESH
# The base mesh has one pair of straps every 21.6 um, and a second pair is put midway over the
# template banks (the far half of every engine) and over the event store, which draw the most current.
set mesh_pitch 21.6
set mesh_width 1.6
set mesh_spacing 2.0
set mesh_offset 5.4
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

proc dense_straps {layer low high} {
  upvar mesh_pitch pitch mesh_width width mesh_spacing spacing mesh_offset offset
  set first [expr {$offset + $pitch / 2}]
  set first [expr {$first + ceil(($low - $first) / $pitch) * $pitch}]
  set count [expr {int(floor(($high - $first) / $pitch)) + 1}]
  if {$count > 0} {
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset $first -number_of_straps $count
  }
}
dense_straps M9 0 [expr {$engine_width / 2}]
dense_straps M9 [expr {$die_width - $engine_width / 2}] $die_width
dense_straps M9 $sram_x [expr {$sram_x + $sram_width}]
dense_straps M8 $store_low [expr {$store_high + $sram_height}]

# The via arrays between M5 and M8 and between M8 and M9 use a wider cut pitch than the
# generator default, which breaks the via spacing rules of these layers.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ENGINE SUPPLY PINS
define_pdn_grid -name engines -macro -cells cone_engine -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid engines -layers {M5 M8} -cut_pitch 0.114

# EVENT STORE SUPPLY PINS
define_pdn_grid -name store -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid store -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M8} -cut_pitch 0.114

pdngen
